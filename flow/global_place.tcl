source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
read_db $build/3_pdn.odb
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

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

source flow/scan_stitch.tcl

write_db $build/4_1_global_place.odb
