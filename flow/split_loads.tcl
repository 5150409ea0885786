# Load split ahead of the global-route stage: the block is routed globally once, data nets
# whose loads see more than 200 ps of slew on those routes get a buffer for each group of
# their loads (flow/split_procs.tcl), and the legalized block is written as 5_3_split.odb,
# which flow/global_route.tcl routes again from the start. The threshold keeps a routed
# wire 60% slower than its global route within the limit of 320 ps.
#
# This runs in a session of its own because nets made in a session that has global
# routes, inside global_route -start_incremental or before a second global_route, left
# the estimator inconsistent (EST-0104 in the next repair).
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# as in flow/global_route.tcl
set layer_adjustment 0.25
set congestion_iterations 50

source flow/corners.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/5_3_split_congestion.rpt
estimate_parasitics -global_routing

# read after the wires are known, as in flow/global_route.tcl
read_sdc constraints/ledger_mlpb_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
estimate_parasitics -global_routing

source flow/split_procs.tcl
set split_buffers [split_loads $reports/6_1_split_loads.txt]
estimate_parasitics -placement
split_report $reports/6_1_split_loads.txt $split_buffers "after the split, placement estimate"
global_connect
detailed_placement
check_placement -verbose
write_db $build/5_3_split.odb
