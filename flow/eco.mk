# revision 1.1 as a functional ECO on the final database of release 1.0

ECO_VIEWS ?= build/eco/views
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/rev11
export ECO_BUILD

# $(1) stage, $(2) input files, $(3) command; as the release's stages, rerun when the
# content of an input changed, with logs and stamps in the ECO's build folder
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@sum=$$({ sha256sum $(2) | sed -e 's| $(ECO_BUILD)/| |' -e 's| $(FLOW_BUILD)/| |'; $(call settings,placement); } | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(ECO_BUILD)/$(1).stamp 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(ECO_BUILD)/$(1).stamp; \
	    echo "$(1): running, log in $(ECO_BUILD)/logs/$(1).log"; \
	    $(3) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	    echo $$sum > $(ECO_BUILD)/$(1).stamp; \
	fi
endef

.PHONY: eco-patch eco-scan eco-clock eco-place eco-route eco-repair eco-finish eco-flow eco-views eco-views-write $(addprefix eco-view-,$(eco_view_sessions))

eco-patch: eco-synth finish
	$(call eco_stage,eco_patch,$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v flow/eco_patch.tcl $(wildcard flow/eco_patch.py),$(openroad) flow/eco_patch.tcl)

eco-scan: eco-patch
	$(call eco_stage,eco_scan,$(ECO_BUILD)/7_1_patch.odb $(FLOW_BUILD)/scan_chains.txt flow/eco_scan.tcl,$(openroad) flow/eco_scan.tcl)

eco-clock: eco-scan
	$(call eco_stage,eco_clock,$(ECO_BUILD)/7_2_scan.odb flow/eco_clock.tcl flow/corners.tcl constraints/ledger_mlpb_func.sdc,$(openroad) flow/eco_clock.tcl)

eco-place: eco-clock
	$(call eco_stage,eco_place,$(ECO_BUILD)/7_3_clock.odb $(FLOW_BUILD)/6_final.odb flow/eco_place.tcl flow/corners.tcl constraints/ledger_mlpb_func.sdc constraints/ledger_mlpb_shift.sdc,$(openroad) flow/eco_place.tcl)

eco-route: eco-place
	$(call eco_stage,eco_route,$(ECO_BUILD)/7_4_place.odb flow/eco_route.tcl flow/corners.tcl constraints/ledger_mlpb_func.sdc,$(openroad) flow/eco_route.tcl)

# a repair round on the routed database: late port registers, slew and hold; the new nets
# are global-routed and the whole block is detailed-routed again along eco-route's guides
eco-repair: eco-route
	$(call eco_stage,eco_repair,$(ECO_BUILD)/7_5_route.odb flow/eco_rename.tcl flow/eco_repair.tcl flow/eco_repair_route.tcl flow/eco_repair_route.sh flow/eco_repair_blocked.py flow/corners.tcl constraints/ledger_mlpb_func.sdc,{ $(openroad) flow/eco_rename.tcl && $(openroad) flow/eco_repair.tcl && OPENROAD=$(OPENROAD) THREADS=$(THREADS) flow/eco_repair_route.sh; })

eco-finish: eco-repair
	$(call eco_stage,eco_finish,$(ECO_BUILD)/7_6_repair.odb $(ECO_BUILD)/7_6_repair.spef flow/eco_finish.tcl flow/corners.tcl constraints/ledger_mlpb_func.sdc,PYTHON=$(PYTHON) $(openroad) flow/eco_finish.tcl)

eco-flow: eco-finish

# the views of revision 1.1, by the release's views script on the ECO's database
eco-views: eco-finish
	$(MAKE) --no-print-directory eco-views-write FLOW_BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS)

# one target a session, so that make -j writes them side by side
eco_view_sessions = func-slow func-typical func-fast shift-slow shift-typical shift-fast func-all shift-all
eco-views-write: $(addprefix eco-view-,$(eco_view_sessions))

eco-view-%:
	$(call view,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)))
