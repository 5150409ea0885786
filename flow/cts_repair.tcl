source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)

# repair after the tree and the port moves: hold repair ahead of the moves sized its
# buffers for late port registers, and once those had moved to the mean the buffers
# stayed on shared outputs and cost their neighbours 33 ps of setup at SS
set hold_margin 5
set hold_buffer_percent 40
set setup_margin 0

source flow/corners.tcl
read_db $build/5_2_cts_ports.odb
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc

# scan_en is freed as in the tree, and in shift the tester drives the resets with a hold check
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# the input budgets take their reference register when the SDC is read, so it is read
# again once the wires are estimated
read_sdc constraints/ledger_mlpb_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# in shift, scan_mode bypasses the reset synchronizers and the tester drives the resets
# into the registers with a hold check, so hold repair sees both sides of the bypass
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $build/5_cts.odb
