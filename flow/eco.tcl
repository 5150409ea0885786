source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# repair on the extracted routes
set hold_margin 8
set setup_margin 0
set rcx_rules $platform_dir/rcx_patterns.rules

source flow/corners.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc

# scan_en freed and the resets' hold checks restored, as in the tree and global route
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# one set of RC rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_route.spef
read_spef -corner slow $build/6_route.spef
read_spef -corner fast $build/6_route.spef
report_worst_slack -max
report_worst_slack -min

# only new and resized cells may move, so the rest of the routing stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin

set locked {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the wires of every net on a new or resized cell go, and the router lays them again
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [llength $touched] new or resized cells, [dict size $nets] nets rerouted"

detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_eco_antennas.rpt]

set file [open $reports/6_eco.txt w]
puts $file [format "%-24s %10d" "new or resized cells" [llength $touched]]
puts $file [format "%-24s %10d" "rerouted nets" [dict size $nets]]
puts $file [format "%-24s %10d" "router violations" $violations]
puts $file [format "%-24s %10d" "antenna violations" $antennas]
close $file

write_db $build/6_eco.odb
if {$violations || $antennas} {
    error "the ECO route left $violations violations and $antennas antenna nets"
}
