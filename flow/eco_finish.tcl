source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(ECO_BUILD)
set reports $build/reports
set top $::env(DESIGN_TOP)
file mkdir $reports

# threshold swaps only, which keep every cell's outline and pins, so no wire moves
set hold_margin 1.0
set setup_margin 0.0
set setup_guard 25.0
set hold_guard 10.0
set swap_rounds 6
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
read_db $build/7_6_repair.odb
set ::clock_tree_built 1

# the placement stage's holds are stored in the database, and a held cell refuses a swap (ODB-0368)
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr held
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr held
    }
}
puts "eco_finish: $held holds of the placement stage cleared"
read_sdc constraints/${top}_func.sdc

# the wires come from the SPEF of the repair stage, since a database written in a session
# that ran extract_parasitics has its wires rewritten
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/7_6_repair.spef
}

# the input budgets take their reference register when the SDC is read, so it is read
# again once the wires are known, and the SPEF after it, since a port load set after the
# SPEF is timed wrongly
read_sdc constraints/${top}_func.sdc
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/7_6_repair.spef
}

# worst_slack misreads after replace_cell, so the worst path of each corner is asked for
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

# least slack over the cell's pins but its clock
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

# the cells of a path from its start, the capturing register last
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

set file [open $reports/7_6_timing.txt w]
foreach corner {slow typical fast} {
    set line [format "before, %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_path_slack max $corner] [worst_path_slack min $corner]]
    puts "eco_finish: $line"
    puts $file $line
}
report_checks -path_delay max -corner slow -digits 1 > $reports/7_6_before_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $reports/7_6_before_hold.rpt

# slew: the driver of a net with a load above slew_target takes the next faster threshold
# while its loads keep hold_margin of hold
set swapped {}
set slew_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $slew_target} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set slew_nets [get_full_name $net] 1
        }
    }
}
foreach name [dict keys $slew_nets] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1 || [[lindex $driver 0] is_top_level_port]} continue
    set inst [[lindex $driver 0] instance]
    set cell [other_master $inst $faster]
    if {$cell eq ""} continue
    set master [get_property $inst ref_name]
    replace_cell $inst $cell
    set hold 1e9
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set slack [get_property $load slack_min]
        if {[string is double -strict $slack]} {
            set hold [expr {min($hold, $slack)}]
        }
    }
    if {$hold < $hold_margin} {
        replace_cell $inst [get_lib_cells -quiet *_SS_*/$master]
        continue
    }
    dict set swapped [get_full_name $inst] $master
}
puts "eco_finish: slew, [dict size $slew_nets] nets above $slew_target ps, [dict size $swapped] drivers swapped"

# setup: one cell of each failing path, from the capturing register back, takes the next
# faster threshold while its pins keep hold_guard of hold
for {set round 0} {$round < $swap_rounds} {incr round} {
    set paths {}
    foreach corner {slow typical fast} {
        foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
            lappend paths [lreverse [path_cells $path]]
        }
    }
    set count 0
    foreach cells $paths {
        foreach name $cells {
            if {[dict exists $swapped $name]} continue
            set inst [get_cells $name]
            set cell [other_master $inst $faster]
            if {$cell eq "" || [pin_room $inst min] < $hold_guard} continue
            dict set swapped $name [get_property $inst ref_name]
            replace_cell $inst $cell
            incr count
            break
        }
    }
    puts "eco_finish: setup round [expr {$round + 1}], [llength $paths] failing paths, $count cells swapped"
    if {!$count} break
}

# hold: one cell of each failing path, from the launching register towards the end and the
# capturing register last, takes the next slower threshold while its pins keep setup_guard.
# A swap stays only if the endpoint's hold slack rises: a capturing register at a slower
# threshold needs more hold time (SDFHx1 at FF, 7.2 ps at LVT and 9.8 ps at RVT), and on
# commit b10b768 such swaps took the worst hold at FF from -25.5 to -27.8 ps
proc endpoint_hold {pin} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to $pin] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set reverted 0
set tried {}
for {set round 0} {$round < $swap_rounds} {incr round} {
    set paths {}
    foreach corner {fast typical slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            lappend paths [list [path_cells $path] [get_property $path endpoint]]
        }
    }
    set count 0
    foreach entry $paths {
        lassign $entry cells endpoint
        set before [endpoint_hold $endpoint]
        foreach name $cells {
            if {[dict exists $swapped $name] || [dict exists $tried $name]} continue
            set inst [get_cells $name]
            set cell [other_master $inst $slower]
            if {$cell eq "" || [pin_room $inst max] < $setup_guard} continue
            set master [get_property $inst ref_name]
            replace_cell $inst $cell
            if {[endpoint_hold $endpoint] <= $before} {
                replace_cell $inst [get_lib_cells *_SS_*/$master]
                dict set tried $name 1
                incr reverted
                continue
            }
            dict set swapped $name $master
            incr count
            break
        }
    }
    puts "eco_finish: hold round [expr {$round + 1}], [llength $paths] failing paths, $count cells swapped"
    if {!$count} break
}
puts "eco_finish: hold, $reverted swaps taken back that did not raise their endpoint's slack"

set setup_worst 1e9
set hold_worst 1e9
foreach corner {slow typical fast} {
    set setup [worst_path_slack max $corner]
    set hold [worst_path_slack min $corner]
    set setup_worst [expr {min($setup_worst, $setup)}]
    set hold_worst [expr {min($hold_worst, $hold)}]
    set line [format "after, %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    puts "eco_finish: $line"
    puts $file $line
}
# the three corners share one reference register for the input budgets here, so these
# figures can differ from the sign-off run's by a few ps, and the sign-off run judges them
if {$setup_worst < $setup_margin || $hold_worst < 0.0} {
    puts $file "timing missed after the swaps"
    puts "eco_finish: timing missed after the swaps"
}
dict for {name master} $swapped {
    puts $file "swapped $name $master [get_property [get_cells $name] ref_name]"
}
close $file
report_checks -path_delay max -corner slow -digits 1 > $reports/7_6_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $reports/7_6_hold.rpt

# fill, in every flavour, since each gap takes the fill of its neighbours' implant
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_power_grid_$net.rpt
}

# flow/eco_rename.tcl gave the nets named like an instance a suffix before the repair round;
# this stops on any such net that is left, since a netlist cannot declare the name twice
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] is named like an instance"
    }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# stream out; KLayout reads the DEF with LEF paths counted from the DEF's folder, or it
# loses the vias
set klayout_template $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_list {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set lyt $build/klayout.lyt
exec $::env(PYTHON) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $klayout_template \
    --output $lyt --reference-dir $build --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs

# the SRAMs have no layout in the kit, so they stay empty cells with their LEF outline
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top -rd in_def=$build/6_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
