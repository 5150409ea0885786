source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(DESIGN_TOP)
set rcx_rules $platform_dir/rcx_patterns.rules
file mkdir $views

# one corner a session, since with several loaded a timing model takes the slow
# corner's clock to output at the fast one too
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty [string map [list _SS_ _${tag}_] $lib]
}
read_db $build/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
if {$mode eq "func"} {
    write_spef $views/${top}_$tag.spef
}

# the port drivers stay out of the model, because the parent times its own drivers
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# the model carries the tree's insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_${mode}_$tag -cell_name $top $views/${top}_${mode}_$tag.lib

# the constraints as the block was signed off, drivers and reference pins resolved
if {$corner eq "typical"} {
    read_sdc constraints/${top}_$mode.sdc
    write_sdc -no_timestamp $views/${top}_$mode.sdc
}
if {$corner eq "typical" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
}
