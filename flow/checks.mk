# the project's own sign-off checks, on the final netlist and database

SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
XCHECK_NETLIST ?= $(FLOW_BUILD)/6_final.v
FLOORPLAN_ODB ?= $(FLOW_BUILD)/6_final.odb
FLOORPLAN_SYNTH ?= $(FLOW_BUILD)/1_synth.v
SLVT_ODB ?= $(FLOW_BUILD)/6_final.odb
POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_PARASITICS ?= $(or $(VIEWS),build/views)/ledger_mlpb.spef
OWN_LOGS ?= $(SIGNOFF_OUT)/own
BAD_BUILD ?= build/bad
SCAN_BAD ?= $(BAD_BUILD)/scan

.PHONY: signoff signoff-release signoff-rev11 own-checks scan-flush xcheck-netlist floorplan-final slvt-share power-ratio

# the command's verdict and every own check on release 1.0 and on revision 1.1, each run whatever
# the others gave; the two run side by side once the release's final database exists;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_FLAGS=--release adds the release bars
signoff:
	$(MAKE) --no-print-directory -k -j2 signoff-release signoff-rev11

signoff-release: finish views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ledger_mlpb 2>&1 | tee $(SIGNOFF_OUT)/ledger_mlpb.log || status=1; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/ledger_mlpb.log | tail -1 | cut -d' ' -f2); \
	case "$$verdict" in PASS|OPEN) ;; *) status=1 ;; esac; \
	OWN_LOGS=$(OWN_LOGS) scripts/own_checks.sh || status=1; \
	echo "signoff command: SIGNOFF $${verdict:-gave no verdict}"; \
	exit $$status

# the own checks of revision 1.1 work in folders of their own, so both designs can run at once
signoff-rev11: eco-source eco-views
	@mkdir -p $(ECO_SIGNOFF_OUT)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_REV11) -D flow=$(ECO_BUILD) -D release=$(FLOW_BUILD) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/ledger_mlpb-rev11 2>&1 | tee $(ECO_SIGNOFF_OUT)/ledger_mlpb-rev11.log || status=1; \
	verdict=$$(grep '^SIGNOFF ' $(ECO_SIGNOFF_OUT)/ledger_mlpb-rev11.log | tail -1 | cut -d' ' -f2); \
	case "$$verdict" in PASS|OPEN) ;; *) status=1 ;; esac; \
	FLOW_BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) SCAN_BUILD=build/eco/scan POWER_BUILD=build/eco/power POWER_DESIGN=eco/design.json XCHECK_BUILD=build/eco/xcheck \
	    BAD_BUILD=build/eco/bad OWN_KEY_PREFIX=rev11_ OWN_LOGS=$(ECO_SIGNOFF_OUT)/own scripts/own_checks.sh || status=1; \
	echo "signoff command, revision 1.1: SIGNOFF $${verdict:-gave no verdict}"; \
	exit $$status

own-checks:
	OWN_LOGS=$(OWN_LOGS) scripts/own_checks.sh

scan-flush:
	scripts/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

xcheck-netlist:
	scripts/xcheck_reset.sh $(XCHECK_NETLIST)

floorplan-final:
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_SYNTH=$(FLOORPLAN_SYNTH) $(openroad) scripts/check_floorplan.tcl

slvt-share:
	CHECK_ODB=$(SLVT_ODB) $(openroad) scripts/slvt_share.tcl

power-ratio:
	scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_PARASITICS)

# bad inputs, each of which its check must fail

.PHONY: own-checks-bad scan-flush-bad xcheck-netlist-bad floorplan-final-bad slvt-share-bad power-ratio-bad
own-checks-bad:
	@missed=""; \
	for target in scan-flush-bad xcheck-netlist-bad floorplan-final-bad slvt-share-bad power-ratio-bad; do \
	    $(MAKE) --no-print-directory $$target || missed="$$missed $$target"; \
	done; \
	[ -z "$$missed" ] || { echo "bad inputs not caught:$$missed"; exit 1; }; \
	echo "every own check failed on its bad input"

# the flush must fail on chain 3 cut after its 400th flop, and on scan_in[5] and scan_in[6] swapped
scan-flush-bad:
	@mkdir -p $(SCAN_BAD)
	$(PYTHON) tests/scan/bad_netlist.py $(SCAN_NETLIST) $(SCAN_BAD)/cut.v cut
	$(PYTHON) tests/scan/bad_netlist.py $(SCAN_NETLIST) $(SCAN_BAD)/swap.v swap
	@for item in "cut 3" "swap 5 6"; do \
	    set -- $$item; bad=$$1; shift; \
	    if SCAN_BUILD=$(SCAN_BAD)/$$bad scripts/scan_flush.sh $(SCAN_BAD)/$$bad.v $(SCAN_CHAINS) > $(SCAN_BAD)/$$bad.log 2>&1; then \
	        echo "scan_flush passed the $$bad netlist"; exit 1; fi; \
	    failed=$$(grep -o '^SCAN FAIL chain [0-9]*' $(SCAN_BAD)/$$bad.log | cut -d' ' -f4 | xargs); \
	    [ "$$failed" = "$$*" ] || { echo "scan_flush on the $$bad netlist failed chains '$$failed', not '$$*'"; exit 1; }; \
	    echo "scan_flush caught the $$bad netlist: chains $$failed fail"; \
	done

# op_link_up's flop with its data input cut stays unknown through both resets
xcheck-netlist-bad:
	@mkdir -p $(BAD_BUILD)/xcheck
	$(PYTHON) tests/xcheck/bad_netlist.py $(XCHECK_NETLIST) $(BAD_BUILD)/xcheck/link_up.v
	@if XCHECK_BUILD=$(BAD_BUILD)/xcheck scripts/xcheck_reset.sh $(BAD_BUILD)/xcheck/link_up.v > $(BAD_BUILD)/xcheck/check.log 2>&1; then \
	    echo "xcheck_reset passed the bad netlist"; exit 1; fi
	@grep -q '^XCHECK unknown control output.*op_link_up=x' $(BAD_BUILD)/xcheck/check.log \
	    || { tail -3 $(BAD_BUILD)/xcheck/check.log; echo "xcheck_reset failed, but not on op_link_up"; exit 1; }
	@echo "xcheck_reset caught the bad netlist: $$(grep '^XCHECK [0-9]' $(BAD_BUILD)/xcheck/check.log)"

# a turned macro, a pin off its edge, a broken chain, a core sized too small and a crowded region
floorplan-final-bad:
	@mkdir -p $(BAD_BUILD)/floorplan
	CHECK_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(BAD_BUILD)/floorplan/bad.odb $(openroad) tests/cases/floorplan_bad.tcl > $(BAD_BUILD)/floorplan/build.log 2>&1
	@if CHECK_ODB=$(BAD_BUILD)/floorplan/bad.odb CHECK_SYNTH=$(FLOORPLAN_SYNTH) $(openroad) scripts/check_floorplan.tcl > $(BAD_BUILD)/floorplan/check.log 2>&1; then \
	    echo "check_floorplan passed the bad database"; exit 1; fi
	@for item in "macro down1" "pin edges" "scan chain 3" "utilization at floorplan" "density east band"; do \
	    grep -q "^FAIL  $$item " $(BAD_BUILD)/floorplan/check.log || { echo "check_floorplan missed: $$item"; exit 1; }; done
	@echo "check_floorplan caught the bad database: $$(grep -c '^FAIL  ' $(BAD_BUILD)/floorplan/check.log) items fail"

# every cell that has an SLVT twin swapped to it, as tests/faults/slvt_share_swap.patch does in placement
slvt-share-bad:
	@mkdir -p $(BAD_BUILD)/slvt
	CHECK_ODB=$(SLVT_ODB) BAD_ODB=$(BAD_BUILD)/slvt/bad.odb $(openroad) tests/cases/slvt_bad.tcl > $(BAD_BUILD)/slvt/build.log 2>&1
	@if CHECK_ODB=$(BAD_BUILD)/slvt/bad.odb $(openroad) scripts/slvt_share.tcl > $(BAD_BUILD)/slvt/check.log 2>&1; then \
	    echo "slvt_share passed the bad database"; exit 1; fi
	@grep '^SLVT FAIL: [0-9.]*% of cells' $(BAD_BUILD)/slvt/check.log \
	    || { tail -3 $(BAD_BUILD)/slvt/check.log; echo "slvt_share failed, but not on the share"; exit 1; }

# the clock fault patch applied to a copy of the scripts and constraints; about 30 minutes
power-ratio-bad:
	@rm -rf $(BAD_BUILD)/power && mkdir -p $(BAD_BUILD)/power/copy
	cp -r design.json constraints flow scripts tb tests $(BAD_BUILD)/power/copy
	patch -d $(BAD_BUILD)/power/copy -p1 < tests/faults/power_clock_period.patch
	@if POWER_BUILD=$(abspath $(BAD_BUILD)/power/build) $(BAD_BUILD)/power/copy/scripts/power_ratio.sh \
	        $(abspath $(POWER_NETLIST)) $(abspath $(POWER_PARASITICS)) > $(BAD_BUILD)/power/check.log 2>&1; then \
	    echo "power_ratio passed with the core clock at 100 ps"; exit 1; fi
	@grep '^POWER FAIL idle' $(BAD_BUILD)/power/check.log \
	    || { tail -3 $(BAD_BUILD)/power/check.log; echo "power_ratio failed, but not on the idle ratio"; exit 1; }
