source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
read_db $build/4_1_global_place.odb
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty $lib
}
read_sdc constraints/ledger_mlpb_func.sdc

# the constraints hold scan_en constant in both modes, which keeps repair off its net
# and hides the scan inputs of the flops, so placement frees it and times no path from it
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# electrical repair, then setup repair on the placed wires; scan_mode is freed for the
# electrical repair alone, since under case analysis its long net to the reset muxes gets no buffer
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup
write_db $build/4_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# cells by flavour and kind
set count [dict create cells 0 buffers 0 flops 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr count cells
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
    dict incr count $vt
    switch -glob $name {
        BUF* - HB* { dict incr count buffers }
        SDF* { dict incr count flops }
    }
}
set cells [dict get $count cells]
set file [open $build/reports/placement.txt w]
puts $file [format "%-24s %8d" "standard cells" $cells]
puts $file [format "%-24s %8d" "buffers" [dict get $count buffers]]
puts $file [format "%-24s %8d" "scan flops" [dict get $count flops]]
puts $file [format "%-24s %8.1f um2" "cell area" $cell_area]
foreach vt $vt_list {
    puts $file [format "%-24s %8d %6.1f%%" "[dict get $vt_names $vt] cells" [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}]]
}
close $file
