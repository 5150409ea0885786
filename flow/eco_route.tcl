source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(ECO_BUILD)
set release $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

if {[file normalize $build] eq [file normalize $release]} {
    error "ECO_BUILD and FLOW_BUILD name the same folder"
}

# global route, as the release
set layer_adjustment 0.25
set congestion_iterations 50
set rcx_rules $platform_dir/rcx_patterns.rules

source flow/corners.tcl
read_db $build/7_4_place.odb
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

# the released final database, against which every net is compared
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $release/6_final.odb
set release_block [[$release_db getChip] getBlock]

# a pin is its instance, terminal, location and orientation; the threshold flavours of a
# cell share outline and pins, so the master counts without its threshold suffix
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} stem
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $stem \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [list [$wire count] [$wire length]]
}

# block vias are referred to by index in a wire, so a release wire fits this block only
# while both hold the same vias in the same order
proc via_names {block} {
    return [lmap via [$block getVias] { $via getName }]
}
set same_vias [expr {[via_names $block] eq [via_names $release_block]}]

# every wire goes and the whole block is routed again, as in flow/global_route.tcl and
# flow/route.tcl. With ECO_ROUTE_KEEP=1 only the changed nets are routed and the others keep
# their release wires, but on the revision's 1,967 changed nets the router stopped 23 minutes
# in with DRT-1231 (no access point on an untouched flop's SE pin), so that method is left out
# of the build
set route_all [expr {!([info exists ::env(ECO_ROUTE_KEEP)] && $::env(ECO_ROUTE_KEEP))}]

# nets to route: new nets, nets whose pins changed, and nets without a wire. A net that
# kept its pins keeps the release's wire. extract_parasitics rewrites every wire of the
# block it runs on (orderWires), and a database written after it made the router rework
# the whole block, so such wires are copied back from the release
set changed {}
set restored {}
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$route_all} {
        lappend changed $net
        continue
    }
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set release_net [$release_block findNet [$net getName]]
    if {$pin_count < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend changed $net
        }
        continue
    }
    if {$release_net eq "NULL" || [$release_net getWire] eq "NULL" || [$net getWire] eq "NULL"
            || [net_pins $net] ne [net_pins $release_net]} {
        lappend changed $net
        continue
    }
    if {[wire_key $net] eq [wire_key $release_net]} {
        incr kept
        continue
    }
    if {!$same_vias} {
        error "[$net getName] kept its pins but not its wire, and the block vias differ from the release's"
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$release_net getWire]
    if {[wire_key $net] ne [wire_key $release_net]} {
        error "the release's wire of [$net getName] could not be copied"
    }
    lappend restored $net
}
puts "eco_route: [llength $changed] nets to route, $kept nets keep their wires,\
    [llength $restored] wires copied back from the release"

foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# global_route leaves every net that holds a wire as it is and routes the others
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/7_5_congestion.rpt -verbose
foreach net $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![llength [$net getGuides]]} {
        error "global_route gave [$net getName] no guides"
    }
}

set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [wire_key $net]
}

# the router reloads the kept wires and passes over every part of the block, so this
# session takes as much memory as flow/route.tcl and must not share the machine with another
detailed_route -output_drc $reports/7_5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# the kit's LEF gives no antenna rules, so this finds nothing while it holds
set antennas [check_antennas -report_file $reports/7_5_route_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/7_5_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/7_5_route_antennas.rpt]
}

# the router passes a net that has no guides without routing it
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# nets rerouted: those routed here, and those whose wires the router moved to clear them
set routed {}
foreach net $changed {
    dict set routed [$net getName] 1
}
set moved {}
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]]} continue
    set key [wire_key $net]
    if {$key ne [dict get $before [$net getName]]} {
        lappend moved $net
    }
}

set file [open $reports/7_5_route_nets.txt w]
foreach net $changed {
    puts $file "routed [$net getName]"
}
foreach net $moved {
    puts $file "moved [$net getName]"
}
foreach net $restored {
    puts $file "restored [$net getName]"
}
close $file

set file [open $reports/7_5_route.txt w]
puts $file [format "%-24s %10d" "nets routed" [llength $changed]]
puts $file [format "%-24s %10d" "nets moved by router" [llength $moved]]
puts $file [format "%-24s %10d" "wires from release" [llength $restored]]
puts $file [format "%-24s %10d" "nets unrouted" [llength $unrouted]]
puts $file [format "%-24s %10d" "router violations" $violations]
puts $file [format "%-24s %10d" "antenna violations" $antennas]
close $file
puts "eco_route: [llength $changed] nets routed, [llength $moved] nets moved by the router,\
    [llength $unrouted] unrouted, $violations violations, $antennas antenna nets"

write_db $build/7_5_route.odb
if {$violations || $antennas || [llength $unrouted]} {
    error "ECO route left $violations violations, $antennas antenna nets and\
        [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}

# parasitics for the finish stage, extracted only after the database is written, since
# extraction rewrites the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_5_route.spef
