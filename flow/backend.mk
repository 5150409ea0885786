VIEWS ?= build/views

# $(1) database without extension, $(2) mode
report = $(call stage,report_$(1)_$(2),$(FLOW_BUILD)/$(1).odb flow/report.tcl constraints/ledger_mlpb_$(2).sdc,placement,MODE=$(2) STAGE=$(1) $(openroad) flow/report.tcl)

# $(1) corner, or all for the mode's SDC, $(2) mode
view = $(call stage,views_$(2)_$(1),$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds flow/views.tcl flow/model_margins.tcl flow/model_procs.tcl constraints/ledger_mlpb_$(2).sdc,placement,VIEWS=$(VIEWS) CORNER=$(1) MODE=$(2) $(openroad) flow/views.tcl)

# back-end stages

# every clock pin keeps the clock gates that it had in the placed database: the lists of
# both databases must be equal, since a pin moved across a gate changes what its register stores
gate_domains = GATE_ODB=$(FLOW_BUILD)/4_place.odb GATE_OUT=$(FLOW_BUILD)/reports/gate_domains_4_place.txt $(openroad) scripts/gate_domains.tcl \
	&& GATE_ODB=$(FLOW_BUILD)/5_cts.odb GATE_OUT=$(FLOW_BUILD)/reports/gate_domains_5_cts.txt $(openroad) scripts/gate_domains.tcl \
	&& diff $(FLOW_BUILD)/reports/gate_domains_4_place.txt $(FLOW_BUILD)/reports/gate_domains_5_cts.txt

.PHONY: cts global-route route eco finish views flow
cts: place
	$(call stage,cts,$(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/scan_order.tcl flow/clock_ports.tcl flow/cts_repair.tcl flow/corners.tcl scripts/gate_domains.tcl constraints/ledger_mlpb_func.sdc,placement,{ $(openroad) flow/cts.tcl && $(openroad) flow/clock_ports.tcl && $(openroad) flow/cts_repair.tcl && $(gate_domains); })

global-route: cts
	$(call stage,global_route,$(FLOW_BUILD)/5_cts.odb flow/split_loads.tcl flow/split_procs.tcl flow/global_route.tcl flow/corners.tcl constraints/ledger_mlpb_func.sdc,placement,{ $(openroad) flow/split_loads.tcl && $(openroad) flow/global_route.tcl; })

route: global-route
	$(call stage,route,$(FLOW_BUILD)/6_1_global_route.odb flow/route.tcl flow/corners.tcl,placement,$(openroad) flow/route.tcl)

# hold repair on the routed block by threshold swaps, which move no wire
eco: route
	$(call stage,eco,$(FLOW_BUILD)/6_route.odb flow/eco.tcl constraints/ledger_mlpb_func.sdc,placement,$(openroad) flow/eco.tcl)

finish: eco
	$(call stage,finish,$(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/6_eco_swaps.txt flow/finish.tcl,placement,PYTHON=$(PYTHON) $(openroad) flow/finish.tcl)
	$(call stage,final_image,$(FLOW_BUILD)/6_final.odb flow/final_image.tcl,placement,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/final_image.tcl)

views: finish
	$(call view,slow,func)
	$(call view,typical,func)
	$(call view,fast,func)
	$(call view,slow,shift)
	$(call view,typical,shift)
	$(call view,fast,shift)
	$(call view,all,func)
	$(call view,all,shift)

flow: finish

# timing in both modes at the three corners, with the clocks propagated

.PHONY: reports report-cts report-global-route report-final
reports: report-cts report-global-route report-final

report-cts: cts
	$(call report,5_cts,func)
	$(call report,5_cts,shift)

report-global-route: global-route
	$(call report,6_1_global_route,func)
	$(call report,6_1_global_route,shift)

report-final: finish
	$(call report,6_final,func)
	$(call report,6_final,shift)
