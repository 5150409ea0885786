# the project's own sign-off checks, on the final netlist and database

SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SLVT_ODB ?= $(FLOW_BUILD)/6_final.odb
POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_PARASITICS ?= $(or $(VIEWS),build/views)/ledger_mlpb_TT.spef
SCAN_BAD ?= build/scan_bad

.PHONY: own-checks scan-flush scan-flush-bad slvt-share power-ratio
own-checks: scan-flush scan-flush-bad slvt-share power-ratio

scan-flush:
	scripts/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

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

slvt-share:
	CHECK_ODB=$(SLVT_ODB) $(openroad) scripts/slvt_share.tcl

power-ratio:
	scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_PARASITICS)
