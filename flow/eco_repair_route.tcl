source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(ECO_BUILD)
set reports $build/reports
set top $::env(DESIGN_TOP)

# routes the nets of the repair round (flow/eco_repair.tcl) and, by default, every other net
# of the block again (see below). Where the router finds a pin without an access point
# (DRT-1231), flow/eco_repair_route.sh lists that pin in 7_6_route_extra.txt and runs this
# again, and the nets on the pin's cell are routed as well
set layer_adjustment 0.25
set congestion_iterations 50
set rcx_rules $platform_dir/rcx_patterns.rules

source flow/corners.tcl
read_db $build/7_6_repair_place.odb
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

set names {}
set in [open $reports/7_6_repair_nets.txt]
foreach name [split [string trim [read $in]] \n] {
    dict set names $name repair
}
close $in
# nets whose wires cross a new cell on the lower layers, from flow/eco_repair_blocked.py
set in [open $reports/7_6_repair_blocked.txt]
foreach name [split [string trim [read $in]] \n] {
    if {$name ne "" && ![dict exists $names $name]} {
        dict set names $name blocked
    }
}
close $in
set extra_pins 0
if {[file exists $build/7_6_route_extra.txt]} {
    set in [open $build/7_6_route_extra.txt]
    foreach pin [split [string trim [read $in]] \n] {
        if {$pin eq ""} continue
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "no cell for the pin $pin in 7_6_route_extra.txt"
        }
        incr extra_pins
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $names [$net getName]]} {
                dict set names [$net getName] access
            }
        }
    }
    close $in
}

# By default every net is routed again by the detailed router, clock nets included, but along
# the guides that eco-route's global route stored in the database: only the repair's own nets,
# the nets on the cells of pins without access, and any net without a guide lose their guides
# and are global-routed anew, and then every wire is destroyed and the guides kept, so that
# the clock wires take the layers that the repair round was timed with. A new global route of
# the whole block moves them: the complete route (ECO_REPAIR_ROUTE_FRESH=1, as
# flow/eco_route.tcl) converged on commit b10b768 in 75 minutes at 12 threads, but the leaf net
# clknet_3_3__leaf_clk came out with 136 of its 140 um on M4 and M5, where eco-route had put
# 71 of 139 um on M6 and M7, its far loads 14 ps later at FF, and hold at FF fell to -25.5 ps
# before eco-finish.
# Two other methods stay outside the build. With ECO_REPAIR_ROUTE_CLOCKS_KEEP=1 every signal net
# is routed and the clock nets keep their wires (guides cleared), so that no clock arrival
# moves: on commit c507232 the router stood at 30,009, 4,952, 4,063 and 2,485 violations after
# its first four passes and 2,456 at 70% of the fifth, 1 h 52 min in, and was stopped. With
# ECO_REPAIR_ROUTE_KEEP=1 only the repair's nets and the nets over its new cells are routed and
# every other net keeps its wire: on 473 such nets the router reached 3,521 violations at 80% of
# its first pass, 25 minutes in, and with the guides of every net kept it stopped in its third
# pass on a pin without access (DRT-1231)
proc env_flag {name} {
    return [expr {[info exists ::env($name)] && $::env($name)}]
}
set keep_all [env_flag ECO_REPAIR_ROUTE_KEEP]
set keep_clocks [env_flag ECO_REPAIR_ROUTE_CLOCKS_KEEP]
set fresh [env_flag ECO_REPAIR_ROUTE_FRESH]
set keep_guides [expr {!$keep_all && !$keep_clocks && !$fresh}]
if {!$keep_all} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $names [$net getName]]} continue
        if {$keep_clocks && [$net getSigType] eq "CLOCK"} continue
        dict set names [$net getName] [string tolower [$net getSigType]]
    }
}

set changed {}
set regrouted 0
dict for {name why} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the repaired database"
    }
    lappend changed $net
    # with the guides kept, a net keeps its wire through global_route unless it is the repair's
    # own, lies on a cell with a pin without access, or has no guide, so that global_route
    # routes only those
    if {$keep_guides && $why ni {repair access} && [llength [$net getGuides]]} continue
    if {$keep_guides} {
        $net clearGuides
        incr regrouted
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_repair_route: [llength $changed] nets to route, [llength [lsearch -all [dict values $names] blocked]]\
    of them over a new cell and [llength [lsearch -all [dict values $names] access]] on the cells of $extra_pins pins\
    without access"
if {$keep_guides} {
    puts "eco_repair_route: stored guides kept, $regrouted nets global-routed anew"
}

# global_route leaves every net that holds a wire as it is and routes the others
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/7_6_congestion.rpt -verbose
foreach net $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![llength [$net getGuides]]} {
        error "global_route gave [$net getName] no guides"
    }
}
if {$keep_guides} {
    set destroyed 0
    foreach net $changed {
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "[$net getName] has no guide for the detailed route"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco_repair_route: $destroyed wires destroyed, their stored guides kept"
}

# the router routes every net that has guides, and the database holds the guides of the
# complete route for every net: with those kept, the first trial of this stage reworked the
# whole block for 53 minutes (3,120 violations after the first pass, 2,584 after the second)
# and stopped on a pin without access of an untouched flop. Only the nets to route keep guides
set cleared 0
foreach net [$block getNets] {
    if {[dict exists $names [$net getName]] || ![llength [$net getGuides]]} continue
    $net clearGuides
    incr cleared
}
puts "eco_repair_route: guides cleared on $cleared nets that keep their wires"

set before {}
foreach net [$block getNets] {
    set wire [$net getWire]
    dict set before [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire count] [$wire length]]}]
}

detailed_route -output_drc $reports/7_6_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/7_6_route_antennas.rpt]

set unrouted {}
set moved 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $wire eq "NULL"} {
        lappend unrouted [$net getName]
    }
    if {![dict exists $names [$net getName]] && $wire ne "NULL"
            && [list [$wire count] [$wire length]] ne [dict get $before [$net getName]]} {
        incr moved
    }
}

set file [open $reports/7_6_route.txt w]
puts $file [format "%-24s %10d" "nets routed" [llength $changed]]
puts $file [format "%-24s %10d" "pins without access" $extra_pins]
puts $file [format "%-24s %10d" "nets moved by router" $moved]
puts $file [format "%-24s %10d" "nets unrouted" [llength $unrouted]]
puts $file [format "%-24s %10d" "router violations" $violations]
puts $file [format "%-24s %10d" "antenna violations" $antennas]
close $file
puts "eco_repair_route: [llength $changed] nets routed, $moved nets moved by the router,\
    [llength $unrouted] unrouted, $violations violations, $antennas antenna nets"

write_db $build/7_6_repair.odb
if {$violations || $antennas || [llength $unrouted]} {
    error "the repair's route left $violations violations, $antennas antenna nets and\
        [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}

# parasitics for the finish stage, extracted only after the database is written, since
# extraction rewrites the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_6_repair.spef
