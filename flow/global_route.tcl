source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# global route
set layer_adjustment 0.25
set congestion_iterations 50

# repair on the global routes
set hold_margin 8
set setup_margin 0

source flow/corners.tcl
read_db $build/5_3_split.odb
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc

# scan_en is freed as in the tree, so hold repair also sees the shift paths, and the
# resets keep the hold check that they have in shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# the input budgets take their reference register, the one nearest the clk mean, when
# the SDC is read: read before any wire was known, it picked one that sat off the mean on
# the global routes, and the inputs missed hold by up to 13.4 ps in a later session
read_sdc constraints/ledger_mlpb_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# the load groups of flow/split_loads.tcl, on these global routes
source flow/split_procs.tcl
set split_buffers [split_buffers]
split_report $reports/6_1_split_loads.txt $split_buffers "global routes before repair"

# electrical and timing repair on the global routes, each followed by legalization
# and a reroute of the nets that moved; the routed slew of long scan wires (QN to SI) read
# up to 17% above the estimate of the global routes (0.376 ns against the limit of 0.32 at
# SS), so the repair keeps 20% of the slew limit in hand
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# both sides of the reset bypass, as in the tree
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
split_report $reports/6_1_split_loads.txt $split_buffers "global routes after repair"
report_worst_slack -max
report_worst_slack -min

write_guides $build/6_1_global_route.guide
write_db $build/6_1_global_route.odb
