source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set eco_build $::env(ECO_BUILD)
set release_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $eco_build/reports
file mkdir $reports

# with ECO_REPORT_MODE set to func or shift, the session only times the placed database
set report_mode [expr {[info exists ::env(ECO_REPORT_MODE)] ? $::env(ECO_REPORT_MODE) : ""}]

# repair
set setup_margin 0.0
set hold_margin 5.0
set swap_rounds 4
set setup_guard 25.0
set slvt_limit 28.0
set clock_slew_limit 60.0
set seed_rounds 12
set seed_fanout 32
set slower {SL L L R}
set tap_buffer BUFx2_ASAP7_75t_L
set faster {R L L SL}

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
read_db $eco_build/[expr {$report_mode eq "" ? "7_3_clock.odb" : "7_4_place.odb"}]
set block [ord::get_db_block]
set db [ord::get_db]

# every cell of the release's final database, with its place and outline
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $release_build/6_final.odb
set start_cells {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
        [$master getName] [$master getWidth] [$master getHeight] [$master getType]]
}
odb::dbDatabase_destroy $start_db

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}

proc sta_pins {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc worst_path {side corner through} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $through -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc clock_pin_slew {registers} {
    set typical [list [sta::find_scene typical]]
    set worst 0.0
    set worst_pin ""
    foreach pin $registers {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [sta::Vertex_slew_scenes_string $vertex $edge $typical max 0 3]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    list $worst $worst_pin
}

# timing of the placed database in one mode, with placement parasitics as the release's reports
if {$report_mode ne ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/ledger_mlpb_$report_mode.sdc
    # as in the release's reports, scan_en is freed in shift so that the gated registers are timed
    if {$report_mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_false_path -from [get_ports scan_en]
    }
    estimate_parasitics -placement

    set new_pins [sta_pins $new_cells]
    set prefix $reports/7_4_place_$report_mode
    set file [open $prefix.summary.txt w]
    puts $file "$report_mode mode on 7_4_place.odb, propagated clocks, placement parasitics"
    puts $file [format "%-10s %10s %12s %10s %12s %14s %14s" corner "setup ps" "TNS ps" "hold ps" "TNS ps" "new setup ps" "new hold ps"]
    foreach corner {slow typical fast} {
        set line [format "%-10s %10.1f %12.1f %10.1f %12.1f %14s %14s" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
            [format %.1f [worst_path max $corner $new_pins]] [format %.1f [worst_path min $corner $new_pins]]]
        puts $file $line
        puts "report: $line"
    }
    puts $file [format "failing endpoints, all corners: %d setup, %d hold" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

    set new_clock_pins {}
    foreach inst $new_cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend new_clock_pins [get_pins "[$inst getName]/CLK"]
        }
    }
    lassign [clock_pin_slew [sta::all_registers -clock_pins]] slew pin
    lassign [clock_pin_slew $new_clock_pins] new_slew new_pin
    set line [format "clock pin slew at the typical corner, worst %.1f ps at %s, new registers %.1f ps at %s, limit %.0f ps" \
        $slew $pin $new_slew $new_pin $clock_slew_limit]
    puts $file $line
    puts "report: $line"
    close $file

    report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.new_setup.rpt
    report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 -digits 1 > $prefix.new_hold.rpt
    report_checks -path_delay max -group_path_count 10 -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    exit
}

puts "place: [llength $new_cells] new cells against $release_build/6_final.odb"

# the east band, under the gate and up weight pair
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set band_west [$core xMax]
set band_north [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_gateup_buffer* [$inst getName]]} {
        set box [$inst getBBox]
        set band_west [expr {min($band_west, [$box xMin] - $halo)}]
        set band_north [expr {min($band_north, [$box yMin] - $halo)}]
    }
}
set band [list $band_west [$core yMin] [$core xMax] $band_north]

# seed each new cell at the mean of its nets' other pins, placed cells fixed and new cells
# taken from the round before; high-fanout nets (scan enable, clocks) are left out
proc seed_locations {cells} {
    global seed_rounds seed_fanout band
    set seeds {}
    set fresh {}
    foreach inst $cells {
        dict set fresh $inst 1
    }
    for {set round 0} {$round < $seed_rounds} {incr round} {
        set next {}
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set nets 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                if {[llength [$net getITerms]] > $seed_fanout} continue
                set x 0.0
                set y 0.0
                set count 0
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $fresh $other_inst]} {
                        if {![dict exists $seeds $other_inst]} continue
                        lassign [dict get $seeds $other_inst] other_x other_y
                    } elseif {[$other_inst isPlaced]} {
                        lassign [$other_inst getLocation] other_x other_y
                    } else {
                        continue
                    }
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
                if {$count} {
                    set sum_x [expr {$sum_x + $x / $count}]
                    set sum_y [expr {$sum_y + $y / $count}]
                    incr nets
                }
            }
            if {$nets} {
                lassign $band x0 y0 x1 y1
                set x [expr {min(max(round($sum_x / $nets), $x0), $x1 - [[$inst getMaster] getWidth])}]
                set y [expr {min(max(round($sum_y / $nets), $y0), $y1 - [[$inst getMaster] getHeight])}]
                dict set next $inst [list $x $y]
            }
        }
        set seeds $next
    }
    # a cell with no placed neighbour goes to the middle of the others
    if {[dict size $seeds]} {
        set x 0.0
        set y 0.0
        dict for {inst location} $seeds {
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
        }
        set middle [list [expr {round($x / [dict size $seeds])}] [expr {round($y / [dict size $seeds])}]]
    } else {
        lassign $band x0 y0 x1 y1
        set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    foreach inst $cells {
        if {![dict exists $seeds $inst]} {
            dict set seeds $inst $middle
        }
    }
    return $seeds
}

# fill makes way for the new cells: every fill cell is taken out for the legalizer and put
# back afterwards, under its own name, wherever no new cell landed
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
remove_fillers

# every placed cell is locked, the clock stage's new tree too
set unlocked {}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        lappend unlocked $inst
    }
}
set seeds [seed_locations $unplaced]
foreach inst $unplaced {
    $inst setLocation {*}[dict get $seeds $inst]
    $inst setPlacementStatus PLACED
}
puts "place: [llength $unplaced] cells seeded by connectivity"
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc

# scan_en is freed as in the release's tree and repair, and in shift the tester drives the
# resets with a hold check, so repair keeps that check
proc repair_constraints {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
}
repair_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# the input budgets take their reference register when the SDC is read, so it is read
# again once the wires are estimated
read_sdc constraints/ledger_mlpb_func.sdc
repair_constraints
estimate_parasitics -placement

# new inputs on a net of the release hang behind a buffer of their own, so that net gains
# one load and every later repair works on new nets only
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set taps {}
foreach inst $new_cells {
    if {[string match eco_clock_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        dict lappend taps $net $iterm
    }
}
set tap_buffers 0
dict for {net iterms} $taps {
    set driver ""
    set old_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![dict exists $new_names [[$iterm getInst] getName]]} {
            incr old_loads
        }
    }
    if {!$old_loads && ![llength [$net getBTerms]] && ($driver eq "" || [dict exists $new_names [$driver getName]])} continue
    # a single new gate input costs the net no more than a buffer would, unless hold repair
    # may need its wire
    if {[llength $iterms] == 1 && ![string match SDF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    # the buffer stands at the release's driver, so the release net gains a short stub and
    # the long wire to the new loads is a new net that repair may buffer; placed at the
    # loads, one tap left its release net at 464 ps of slew, which repair may not touch
    if {$driver ne ""} {
        lassign [$driver getLocation] x y
        set count 1
    } else {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set count [llength $iterms]
    }
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $tap_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_name eco_tap -net_name eco_tap -location $location
    incr tap_buffers
}
puts "place: $tap_buffers buffers between the release's nets and new inputs"
estimate_parasitics -placement

# repair works on the nets that new cells drive: every net that a cell of the release or a
# port drives is left alone, and so is the new clock tree
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
        dict set new_names [$inst getName] 1
    }
}
set old_cells {}
set clock_cells {}
foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $new_names $name]} {
        lappend old_cells $cell
    } elseif {[string match eco_clock_* $name] || [string match ICG* [get_property $cell ref_name]]} {
        lappend clock_cells $cell
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver eq "" || ![dict exists $new_names $driver] || [string match eco_clock_* $driver] \
            || [string match ICG* [[[$block findInst $driver] getMaster] getName]]} {
        lappend kept_nets [get_nets [$net getName]]
    }
}
set_dont_touch $kept_nets
puts "place: [llength $kept_nets] nets and [llength $clock_cells] new clock cells held from repair"

set new_pins [sta_pins $new_cells]
foreach corner {slow typical fast} {
    puts [format "place: before repair, %s setup %.1f ps, hold %.1f ps, through new cells setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
        [worst_path max $corner $new_pins] [worst_path min $corner $new_pins]]
}

# repair_design sizes only the drivers of the nets that it repairs, which are all new; setup
# repair sizes every cell on a path, so the release's cells are held while it runs, and a
# move that would buffer in front of a held cell stops it (RSZ-3006), which is reported
set before [llength [$block getInsts]]
# margin as at global route: without it a new scan net ended at 327 ps against 320
repair_design -slew_margin 20
set_dont_touch $old_cells

# the new clock cells are held only after repair_design, which may then buffer in front of
# their enables: with a tap buffer at its release driver, the scan_en branch to the new gates
# needs one, and a held gate stopped the stage (RSZ-3006). Their clock nets stay held.
set_dont_touch $clock_cells
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap} message]} {
    puts "place: setup repair stopped: $message"
}

# hold repair only adds buffers, so the release's cells are free to take one in front of
# them; in shift, scan_mode bypasses the reset synchronizers, so hold repair sees both sides
unset_dont_touch $old_cells
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning -skip_pin_swap
set_case_analysis 0 [get_ports scan_mode]
set_dont_touch $old_cells
set added [expr {[llength [$block getInsts]] - $before}]
puts "place: repair added $added cells"
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        dict set new_names [$inst getName] 1
    }
}

# paths through the new logic that still fail take threshold swaps on the release's cells,
# which keep every outline: a faster one on a setup path while the SLVT share allows it, a
# slower one on a hold path while every other pin keeps setup_guard ps
proc other_master {inst order} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master all stem vt] || ![dict exists $order $vt]} {
        return ""
    }
    set cell [get_lib_cells -quiet *_SS_*/$stem[dict get $order $vt]]
    expr {[llength $cell] == 1 ? $cell : ""}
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

set standard 0
set slvt 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    incr standard
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}

set swapped {}
for {set round 0} {$round < $swap_rounds} {incr round} {
    set count 0
    foreach {side corners} {max slow min {fast typical slow}} {
        foreach corner $corners {
            foreach path [find_timing_paths -path_delay $side -corner $corner -through $new_pins \
                    -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$side eq "max" ? 0.0 : $hold_margin}]] {
                set names {}
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                    set name [[sta::sta_to_db_inst [$pin instance]] getName]
                    if {![dict exists $new_names $name] && ![dict exists $swapped $name]} {
                        lappend names $name
                    }
                }
                foreach name [lreverse $names] {
                    set inst [get_cells $name]
                    set master [get_property $inst ref_name]
                    if {$side eq "max"} {
                        set cell [other_master $inst $faster]
                        if {$cell eq "" || ([string match *_SL [get_property $cell name]] && 100.0 * ($slvt + 1) / $standard > $slvt_limit)} continue
                    } else {
                        set cell [other_master $inst $slower]
                        if {$cell eq "" || [setup_room $inst] < $setup_guard} continue
                    }
                    unset_dont_touch $inst
                    replace_cell $inst $cell
                    set_dont_touch $inst
                    if {[string match *_SL [get_property $cell name]]} {
                        incr slvt
                    } elseif {[string match *_SL $master]} {
                        incr slvt -1
                    }
                    dict set swapped $name $master
                    incr count
                    break
                }
            }
        }
    }
    puts "place: swap round [expr {$round + 1}], $count cells swapped"
    if {!$count} break
}
puts [format "place: %d threshold swaps on the release's cells, SLVT %.2f%% of %d cells, limit %.0f%%" \
    [dict size $swapped] [expr {100.0 * $slvt / $standard}] $standard $slvt_limit]

# the repair buffers are legalized with everything else still locked
detailed_placement
estimate_parasitics -placement
foreach corner {slow typical fast} {
    puts [format "place: after repair, %s setup %.1f ps, hold %.1f ps, through new cells setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
        [worst_path max $corner $new_pins] [worst_path min $corner $new_pins]]
}

# fill back wherever no new cell stands, and the release's cells unlocked again
set rows {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || ![$inst isPlaced]} continue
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
puts "place: $dropped fill cells taken out under new cells in this stage"
check_placement -verbose

# the release's cells against the start: none may move or change outline; removed cells are
# listed for the frozen exceptions
set moved {}
set resized {}
set removed_fill {}
set removed_logic {}
set swaps 0
dict for {name figures} $start_cells {
    lassign $figures x y orient master width height type
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$type eq "CORE_SPACER"} {
            lappend removed_fill $name
        } else {
            lappend removed_logic $name
        }
        continue
    }
    set now [$inst getMaster]
    if {[$now getWidth] != $width || [$now getHeight] != $height} {
        lappend resized $name
    } elseif {[$now getName] ne $master} {
        incr swaps
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set file [open $reports/eco_place_frozen.txt w]
puts $file "moved [llength $moved]"
puts $file "outline changed [llength $resized]"
puts $file "same-outline swaps $swaps"
puts $file "removed fill [llength $removed_fill]"
puts $file "removed other [llength $removed_logic]"
puts $file "added [expr {[llength [$block getInsts]] - ([dict size $start_cells] - [llength $removed_fill] - [llength $removed_logic])}]"
foreach {kind names} [list moved $moved resized $resized removed_fill $removed_fill removed $removed_logic] {
    foreach name $names {
        puts $file "$kind $name"
    }
}
close $file
puts [format "place: against the release, %d cells moved, %d changed outline, %d same-outline swaps, %d fill and %d other cells removed" \
    [llength $moved] [llength $resized] $swaps [llength $removed_fill] [llength $removed_logic]]

set file [open $reports/eco_place.txt w]
puts $file [format "%-28s %10d" "new cells placed" [llength $unplaced]]
puts $file [format "%-28s %10d" "buffers at release nets" $tap_buffers]
puts $file [format "%-28s %10d" "cells added by repair" $added]
puts $file [format "%-28s %10d" "threshold swaps" [dict size $swapped]]
puts $file [format "%-28s %10.2f %%" "SLVT share" [expr {100.0 * $slvt / $standard}]]
puts $file [format "%-28s %10d" "release cells moved" [llength $moved]]
foreach corner {slow typical fast} {
    puts $file [format "%-28s %10.1f ps" "setup $corner" [worst_slack -max -corner $corner]]
    puts $file [format "%-28s %10.1f ps" "hold $corner" [worst_slack -min -corner $corner]]
}
dict for {name master} $swapped {
    puts $file "swapped $name $master [get_property [get_cells $name] ref_name]"
}
close $file

write_db $eco_build/7_4_place.odb
