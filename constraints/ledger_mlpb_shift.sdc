# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# shift mode holds scan enable and scan mode high, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core clock ports, with the reset driven by the tester
set core_inputs [get_ports {rst_n op_valid op_stream[*] op_data[*] psr_req_ready psr_rsp_valid psr_rsp_data[*] psw_ready scan_en scan_mode}]
set core_outputs [get_ports {op_credit[*] op_link_up psr_req_valid psr_req_addr[*] psr_rsp_ready psw_valid psw_addr[*] psw_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports, with chain 15
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# crossings between the core and ring clocks
# the clocks are asynchronous and every crossing is a handshake whose data is held
# until acknowledged, so each path is bounded at one functional core period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the bypassed resets also reach the synchronizer of the other domain's in-reset flag
# through the reset's buffer tree; those crossings keep a bound of 6.0 ns, which is the
# 4.0 ns port budget, the mean clock arrival of up to 0.5 ns that the input delay counts
# from once the tree is built, and 1.5 ns for the reset tree
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
set_max_delay 6000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
