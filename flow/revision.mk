# revision 1.1: the released RTL and testbench with the patches of eco/ applied, in a copy under build/

ECO_SOURCE ?= build/eco/src
ECO_BUILD ?= build/eco/flow
ECO_PATCHES = eco/rtl.patch eco/tb.patch
SIGNOFF_CONFIG_REV11 ?= signoff/ledger_mlpb-rev11.toml

.PHONY: eco-source eco-synth function-rev11

# the copy is made again only when the release's files or a patch changed in content
eco-source:
	@sum=$$(cat $$(find rtl tb -type f | sort) $(ECO_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(ECO_SOURCE).stamp 2>/dev/null)" ]; then \
	    echo "eco-source: inputs unchanged"; \
	else \
	    rm -rf $(ECO_SOURCE) $(ECO_SOURCE).stamp && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ \
	    && for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done \
	    && echo $$sum > $(ECO_SOURCE).stamp && echo "eco-source: patched copy in $(ECO_SOURCE)"; \
	fi

eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=eco/design.json FLOW_BUILD=$(ECO_BUILD)

function-rev11: eco-source
	signoff run $(SIGNOFF_CONFIG_REV11) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function-rev11

# saturation of both counts, on ledger_ring_core alone
.PHONY: ring-core-test functions
ring-core-test: eco-source
	tests/ring_core/run.sh $(ECO_SOURCE)

# the function groups of release 1.0 and revision 1.1 side by side, about 15 minutes each
functions:
	$(MAKE) --no-print-directory -j2 function function-rev11

# the workload at five and six lanes, with cases from the model, about 2 minutes on 4 threads
.PHONY: lanes-test
LANES_THREADS ?= 4
lanes-test: eco-source
	THREADS=$(LANES_THREADS) tests/lanes/run.sh $(ECO_SOURCE)
