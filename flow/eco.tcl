source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set top $::env(DESIGN_TOP)

# hold repair on the routed block by threshold swaps, which keep every cell's outline
# and pins, so no wire moves; a swap slows one cell by a few ps
set hold_margin 1.0
set setup_guard 25.0
set swap_rounds 6
set rcx_rules $platform_dir/rcx_patterns.rules
set slower {SL L L R}
set faster {R L L SL}
set slew_limit 320.0
set slew_target 304.0

# all three corners, since the hold misses differ between them
suppress_message STA 1140
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach lib $lib_ss {
        read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_route.spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/6_route.spef
}

# the input budgets take their reference register, the one nearest the clk mean, when the
# SDC is read, so it is read again once the wires are known; the SPEF follows it again,
# since a port load set after the SPEF is timed wrongly
read_sdc constraints/${top}_func.sdc
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/6_route.spef
}

# the worst path of each corner, as report_checks finds it; after replace_cell, worst_slack
# read -1011.6 ps at SS where every path read -0.4. With the three corners in one session,
# the input budgets count from one reference register for all of them, so these figures
# can differ from the sign-off run's, which loads one corner at a time, by a few ps
proc worst_path_slack {side corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

foreach corner {slow typical fast} {
    puts [format "eco: before, %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_path_slack max $corner] [worst_path_slack min $corner]]
}
report_checks -path_delay max -corner slow -digits 1 > $reports/6_eco_before_setup.rpt

proc other_master {inst order} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master all stem vt]} {
        return ""
    }
    if {![dict exists $order $vt]} {
        return ""
    }
    set next [dict get $order $vt]
    # from the slow corner's libraries, which the netlist is linked to
    set cell [get_lib_cells -quiet *_SS_*/$stem$next]
    if {[llength $cell] != 1} {
        return ""
    }
    return $cell
}

proc setup_room {inst} {
    set room 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $room} {
            set room $slack
        }
    }
    return $room
}

# slew: the driver of every net with a load above slew_target ps takes the next faster
# threshold while its loads keep hold_margin ps of hold. The routed QN-to-SI wires of scan
# flops came out 30 to 40 ps above their global routes
set swapped {}
set slew_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $slew_target} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set slew_nets [get_full_name $net] 1 }
    }
}
set count 0
foreach name [dict keys $slew_nets] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1 || [[lindex $driver 0] is_top_level_port]} continue
    set inst [[lindex $driver 0] instance]
    set cell [other_master $inst $faster]
    if {$cell eq ""} continue
    set master [get_property $inst ref_name]
    replace_cell $inst $cell
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set hold 1e9
    foreach load $loads {
        set slack [get_property $load slack_min]
        if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
    }
    if {$hold < $hold_margin} {
        replace_cell $inst [get_lib_cells -quiet *_SS_*/$master]
        continue
    }
    dict set swapped [get_full_name $inst] $master
    incr count
}
puts "eco: slew, [dict size $slew_nets] nets above $slew_target ps, $count drivers swapped"
set slew_over 0
set slew_worst 0.0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set slew_worst [expr {max($slew_worst, $slew)}]
    if {$slew > $slew_limit} { incr slew_over }
}
puts [format "eco: slew, worst input pin now %.1f ps, %d over %.0f ps" $slew_worst $slew_over $slew_limit]

# cells on each failing path, from its launching register to the capturing one, take the
# next slower threshold while every pin but the clock keeps setup_guard ps
for {set round 0} {$round < $swap_rounds} {incr round} {
    set ends {}
    foreach corner {fast typical slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                -endpoint_path_count 1 -slack_max [expr {$hold_margin}]] {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst [$pin instance]
                if {$inst eq "NULL" || [$pin is_top_level_port]} continue
                if {[get_property $pin direction] eq "output"} {
                    lappend cells [get_full_name $inst]
                }
            }
            # the capturing register comes last: a scan input from a port has only its
            # input buffer before the register, and a slower register holds its data longer
            set end [[get_property [lindex [get_property $path points] end] pin] instance]
            if {$end ne "NULL"} {
                lappend cells [get_full_name $end]
            }
            lappend ends $cells
        }
    }
    set count 0
    foreach cells $ends {
        foreach name $cells {
            if {[dict exists $swapped $name]} continue
            set inst [get_cells $name]
            set cell [other_master $inst $::slower]
            if {$cell eq "" || [setup_room $inst] < $setup_guard} continue
            dict set swapped $name [get_property $inst ref_name]
            replace_cell $inst $cell
            incr count
            break
        }
    }
    puts "eco: round [expr {$round + 1}], [llength $ends] failing paths, $count cells swapped"
    if {!$count} break
}

foreach corner {slow typical fast} {
    puts [format "eco: after, %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_path_slack max $corner] [worst_path_slack min $corner]]
}

report_checks -path_delay max -corner slow -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $reports/6_eco_hold.rpt

set file [open $reports/6_eco.txt w]
puts $file [format "%-24s %10d" "cells swapped" [dict size $swapped]]
puts $file [format "%-24s %10.1f" "slew worst ps" $slew_worst]
puts $file [format "%-24s %10d" "slew pins over limit" $slew_over]
foreach corner {slow typical fast} {
    puts $file [format "%-24s %10.1f" "setup $corner ps" [worst_path_slack max $corner]]
    puts $file [format "%-24s %10.1f" "hold $corner ps" [worst_path_slack min $corner]]
}
dict for {name master} $swapped {
    puts $file "swapped $name $master [get_property [get_cells $name] ref_name]"
}
close $file

# the swaps are applied to the routed database in a session of its own, because this one
# has extracted it, and a database written after extraction lost short M2 wires in the GDS
set file [open $build/6_eco_swaps.txt w]
dict for {name master} $swapped {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
