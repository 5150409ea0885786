SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
THREADS ?= 6
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; value = [value] if isinstance(value, str) else value; value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(value))' $(DESIGN_JSON) $(1))

export DESIGN_TOP = $(call design_key,top)
export DESIGN_FILES = $(call design_key,files)
export DESIGN_INCLUDES = $(call design_key,inc)
export DESIGN_DEFINES = $(call design_key,defines)
export FLOW_BUILD THREADS
export TMPDIR = /tmp

openroad = $(OPENROAD) -exit -no_init -threads $(THREADS)
settings = awk '/^\# (kit|synthesis|floorplan|power grid|placement)$$/ { keep = ($$0 == "\# kit" || $$0 == "\# $(1)") } keep' flow/settings.tcl

# $(1) stage, $(2) input files, $(3) settings section, $(4) command
# a stage runs again only when the content of its inputs or of its settings section changed;
# the hash leaves out the build folder's path, so a build folder can be moved or copied
define stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@sum=$$({ sha256sum $(2) | sed 's| $(FLOW_BUILD)/| |'; $(call settings,$(3)); } | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).stamp; \
	    echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	    $(4) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	    echo $$sum > $(FLOW_BUILD)/$(1).stamp; \
	fi
endef

# $(1) database without extension, $(2) mode
timing = $(call stage,timing_$(1)_$(2),$(FLOW_BUILD)/$(1).odb flow/timing.tcl constraints/ledger_mlpb_$(2).sdc,placement,MODE=$(2) STAGE=$(1) $(openroad) flow/timing.tcl)

# flow stages

.PHONY: synth floorplan pdn global-place place
synth:
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call stage,synth,$(DESIGN_JSON) $(DESIGN_FILES) $(if $(DESIGN_INCLUDES),$$(find $(DESIGN_INCLUDES) -type f | sort)) flow/synth.tcl,synthesis,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl constraints/ledger_mlpb_func.sdc,floorplan,$(openroad) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl,power grid,$(openroad) flow/pdn.tcl)

global-place: pdn
	$(call stage,global_place,$(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/synchronizers.txt flow/global_place.tcl flow/scan_stitch.tcl constraints/ledger_mlpb_func.sdc,placement,$(openroad) flow/global_place.tcl)

place: global-place
	$(call stage,place,$(FLOW_BUILD)/4_1_global_place.odb flow/place.tcl constraints/ledger_mlpb_func.sdc,placement,$(openroad) flow/place.tcl)
	$(call timing,4_place,func)
	$(call timing,4_place,shift)
	$(call stage,image,$(FLOW_BUILD)/4_place.odb flow/image.tcl,placement,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/image.tcl)

# checks in CI: constraints in both modes, then the floorplan and scan targets, on the globally placed design

CHECK_ODB ?= $(FLOW_BUILD)/4_1_global_place.odb

.PHONY: ci-flow timing-global-place check-floorplan check-floorplan-bad
ci-flow: timing-global-place check-floorplan check-floorplan-bad

timing-global-place: global-place
	$(call timing,4_1_global_place,func)
	$(call timing,4_1_global_place,shift)

check-floorplan: global-place
	CHECK_ODB=$(CHECK_ODB) $(openroad) scripts/check_floorplan.tcl

# the check must fail on a database with a turned macro, a pin off its edge and a broken chain
check-floorplan-bad: global-place
	@mkdir -p $(FLOW_BUILD)/tests
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(FLOW_BUILD)/tests/floorplan_bad.odb $(openroad) tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/tests/floorplan_bad.log 2>&1
	@if CHECK_ODB=$(FLOW_BUILD)/tests/floorplan_bad.odb $(openroad) scripts/check_floorplan.tcl > $(FLOW_BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad database"; exit 1; fi
	@for item in "FAIL  macro down1" "FAIL  pin edges" "FAIL  scan chain 3"; do \
	    grep -q "^$$item" $(FLOW_BUILD)/tests/check_floorplan_bad.log || { echo "check_floorplan missed: $$item"; exit 1; }; done
	@echo "check_floorplan caught the bad database"

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# back end: clock trees, routing, GDS and views

-include flow/backend.mk
-include flow/checks.mk
-include flow/revision.mk
-include flow/eco.mk

# function: model, four-state reset check, sign-off's function group

SIGNOFF_CONFIG ?= signoff/ledger_mlpb.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: model-test xcheck function early ci
model-test:
	$(PYTHON) -m pytest -q tests/model

xcheck:
	scripts/xcheck_reset.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_ODB) --out $(SIGNOFF_OUT)/early

# the test command of the README
ci: model-test xcheck ring-core-test lanes-test functions ci-flow early
