source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

source flow/corners.tcl
read_db $build/6_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {![grt::have_routes]} {
    error "6_1_global_route.odb holds no global routes"
}

detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $build/6_route.odb
set violations [drt::detailed_route_num_drvs]

# the kit's LEF gives no antenna rules, so this finds nothing while it holds
set antennas [check_antennas -report_file $reports/6_route_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/6_route_antennas.rpt]
}

set file [open $reports/6_route.txt w]
puts $file [format "%-24s %10d" "router violations" $violations]
puts $file [format "%-24s %10d" "antenna violations" $antennas]
close $file

write_db $build/6_route.odb
if {$violations || $antennas} {
    error "detailed route left $violations violations and $antennas antenna nets"
}
