source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(ECO_BUILD)
set reports $build/reports
set top $::env(DESIGN_TOP)
file mkdir $reports

# a repair round on the routed ECO database, for the misses that its complete route left:
# port registers clocked late, pins over the slew limit, and hold. Every cell that stands
# stays where it is; the round swaps thresholds of clock delay buffers and adds buffers,
# which flow/eco_repair_route.tcl then routes. The timing here uses the SPEF of flow/eco_rename.tcl
# for the nets that stand, and no wire for the few new ones, so the margins below leave room
# for those wires

# port registers: clock arrival at SS within skew_target of the mean (the limit is 50 ps)
set skew_target 44.0
# slew: loads above slew_target at SS get a buffer of their own (the limit is 320 ps)
set slew_target 296.0
set slew_buffer BUFx4_ASAP7_75t_L
# hold: every endpoint keeps hold_target at each corner while its setup keeps setup_guard
set hold_target 3.0
set hold_rounds 4
set hold_cell BUFx2_ASAP7_75t_R
set setup_guard 60.0
set swap_rounds 6
set swap_setup_guard 25.0
set faster {R L L SL}
set slower {SL L L R}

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
read_db $build/7_5_rename.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1

# the placement stage's holds are stored in the database and would refuse the new buffers
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# the input budgets take their reference register when the SDC is read, so it is read again
# once the wires are known, and the SPEF after it (as flow/eco_finish.tcl)
read_sdc constraints/${top}_func.sdc
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/7_5_rename.spef
}
read_sdc constraints/${top}_func.sdc
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/7_5_rename.spef
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

proc worst_path_slack {side corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc other_master {inst order} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master all stem vt]} {
        return ""
    }
    if {![dict exists $order $vt]} {
        return ""
    }
    set cell [get_lib_cells -quiet *_SS_*/$stem[dict get $order $vt]]
    if {[llength $cell] != 1} {
        return ""
    }
    return $cell
}

proc location_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set file [open $reports/7_6_repair.txt w]
proc note {line} {
    global file
    puts "eco_repair: $line"
    puts $file $line
}
foreach corner {slow typical fast} {
    note [format "before, %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_path_slack max $corner] [worst_path_slack min $corner]]
}

# ---- port registers clocked late ----
# the registers on timed paths from the inputs or to the outputs, scan chains' ends too, as
# the port budgets count them, against the mean arrival of all the clock's registers (the
# SDC's own helper)
set data_inputs [all_inputs -no_clocks]
set port_registers {}
foreach path [find_timing_paths -path_delay max -corner slow -from $data_inputs \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] -unique_paths_to_endpoint \
        -group_path_count 100000 -endpoint_path_count 64] {
    set pin [get_property [lindex [get_property $path points] 0] pin]
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

# the clock cells from a register up to and including the nearest clock gate
proc clock_cells_above {clock_pin} {
    set cells {}
    set pin $clock_pin
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [[lindex $driver 0] is_top_level_port]} break
        set inst [[lindex $driver 0] instance]
        lappend cells $inst
        if {[string match ICG* [get_property $inst ref_name]]} break
        set pin [get_pins -quiet -of_objects $inst -filter "direction == input"]
        if {[llength $pin] != 1} break
    }
    return $cells
}

# the register's clock arrival at SS, midway between early and late as the port budgets
# take it, in ps
proc clock_arrival {register} {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin eq ""} {
        return ""
    }
    get_property $pin arrival_max_rise
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

set mean [mean_clock_arrival clk slow]
note [format "port registers: %d, mean clock arrival of clk at SS %.1f ps" [dict size $port_registers] $mean]
set ranked {}
foreach name [dict keys $port_registers] {
    set arrival [clock_arrival [get_cells $name]]
    if {$arrival ne ""} {
        lappend ranked [list $name [expr {$arrival - $mean}]]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 4] {
    note [format "port register %s at %.1f ps from the mean" {*}$entry]
}
set skew_swaps {}
set late 0
foreach name [dict keys $port_registers] {
    set register [get_cells $name]
    set arrival [clock_arrival $register]
    if {$arrival eq "" || $arrival - $mean <= $skew_target} continue
    incr late
    set before $arrival
    # the delay buffers between the register's clock gate and its leaf take the next faster
    # threshold, from the gate down, until the register is within skew_target
    set cells [lreverse [clock_cells_above [get_pins [get_full_name $register]/CLK]]]
    foreach inst $cells {
        if {[clock_arrival $register] - $mean <= $skew_target} break
        set inst_name [get_full_name $inst]
        if {![string match clock_delay* $inst_name] || [dict exists $skew_swaps $inst_name]} continue
        set cell [other_master $inst $faster]
        if {$cell eq ""} continue
        dict set skew_swaps $inst_name [get_property $inst ref_name]
        replace_cell $inst $cell
    }
    set arrival [clock_arrival $register]
    note [format "late port register %s: %.1f ps to %.1f ps after the mean" $name \
        [expr {$before - $mean}] [expr {$arrival - $mean}]]
}
dict for {name master} $skew_swaps {
    note "clock swap $name $master [get_property [get_cells $name] ref_name]"
}
note "port registers late by more than $skew_target ps: $late, clock delay buffers swapped: [dict size $skew_swaps]"

# ---- slew ----
set slew_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $slew_target} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict lappend slew_nets [get_full_name $net] $pin
        }
    }
}
set slew_buffers 0
dict for {name pins} $slew_nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        note "slew: $name has no single driver, left as it is"
        continue
    }
    # the loads over the target, and the loads as far from the driver, share a buffer
    # placed at their middle
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [location_of $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $pins -location $location \
        -buffer_name eco_fix_slew -net_name eco_fix_slew_net
    incr slew_buffers
    note "slew: $name, [llength $pins] loads over $slew_target ps take a buffer"
}
note "slew: [dict size $slew_nets] nets, $slew_buffers buffers"

# ---- hold ----
# first, one cell of each failing path, from the launching register towards the end, takes
# the next slower threshold while its pins keep swap_setup_guard of setup (as flow/eco_finish.tcl
# does); then a delay buffer goes in front of each endpoint that still misses
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || [$pin is_top_level_port]} continue
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_full_name $inst]
        }
    }
    set end [[get_property [lindex [get_property $path points] end] pin] instance]
    if {$end ne "NULL"} {
        lappend cells [get_full_name $end]
    }
    return $cells
}
proc pin_room {inst side} {
    set room 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < $room} {
            set room $slack
        }
    }
    return $room
}
set hold_swaps {}
for {set round 0} {$round < $swap_rounds} {incr round} {
    set paths {}
    foreach corner {fast typical slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $hold_target] {
            lappend paths [path_cells $path]
        }
    }
    set count 0
    foreach cells $paths {
        foreach name $cells {
            if {[dict exists $hold_swaps $name] || [dict exists $skew_swaps $name]} continue
            set inst [get_cells $name]
            set cell [other_master $inst $slower]
            if {$cell eq "" || [pin_room $inst max] < $swap_setup_guard} continue
            dict set hold_swaps $name [get_property $inst ref_name]
            replace_cell $inst $cell
            incr count
            break
        }
    }
    note "hold swap round [expr {$round + 1}]: [llength $paths] paths under $hold_target ps, $count cells swapped"
    if {!$count} break
}
dict for {name master} $hold_swaps {
    note "hold swap $name $master [get_property [get_cells $name] ref_name]"
}

set hold_buffers 0
set refused {}
for {set round 0} {$round < $hold_rounds} {incr round} {
    set ends {}
    foreach corner {fast typical slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $hold_target] {
            set pin [get_property [lindex [get_property $path points] end] pin]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
                dict set ends $name $slack
            }
        }
    }
    set count 0
    dict for {name slack} $ends {
        set pin [get_pins -quiet $name]
        if {[dict exists $refused $name]} continue
        if {$pin eq ""} {
            dict set refused $name [format "hold %.1f ps at a port" $slack]
            continue
        }
        if {[get_property $pin slack_max] < $setup_guard} {
            dict set refused $name [format "hold %.1f ps, setup %.1f ps" $slack [get_property $pin slack_max]]
            continue
        }
        insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [location_of $pin] -buffer_name eco_fix_hold -net_name eco_fix_hold_net
        incr count
    }
    incr hold_buffers $count
    note "hold round [expr {$round + 1}]: [dict size $ends] endpoints under $hold_target ps, $count buffers"
    if {!$count} break
}
dict for {name reason} $refused {
    note "hold: $name left, $reason"
}

# ---- placement: the new buffers are legalized with every other cell locked ----
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
remove_fillers
set unlocked {}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
        $inst setPlacementStatus PLACED
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        lappend unlocked $inst
    }
}
detailed_placement
set rows {}
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set dropped 0
foreach entry $fill {
    lassign $entry name master x y orient
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set taken 0
    foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
            set taken 1
            break
        }
    }
    if {$taken} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# no cell that stood may move or change outline
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
        note "moved $name"
    }
}
if {$moved} {
    error "$moved cells moved in the repair's placement"
}

# nets to route: each net on a new cell
set changed {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set out [open $reports/7_6_repair_nets.txt w]
foreach name [dict keys $changed] {
    puts $out $name
}
close $out

foreach corner {slow typical fast} {
    note [format "after, %s setup %.1f ps, hold %.1f ps (new nets without wires)" $corner \
        [worst_path_slack max $corner] [worst_path_slack min $corner]]
}
note "new cells [llength $new_cells] ($slew_buffers slew, $hold_buffers hold), clock swaps\
    [dict size $skew_swaps], hold swaps [dict size $hold_swaps], fill cells taken out $dropped, nets to route [dict size $changed]"
close $file

write_db $build/7_6_repair_place.odb
