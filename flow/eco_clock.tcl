source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# clock cells, as in the release's tree
set gate_cell ICGx1_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set feed_buffer BUFx4_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 26.0
set balance_rounds 4
set leaf_reach 10.0
set clock_slew_limit 60.0
set seed_rounds 12
set seed_fanout 32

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
read_db $eco_build/7_2_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_input {inst} {
    if {[is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set net [[clock_input $driver] getNet]
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc place_at {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_at $inst $location
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# new cells are the unplaced ones; the gates take the LVT twin, as the release's tree did
set new_cells {}
set is_new {}
set new_registers {}
set new_gates {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    lappend new_cells $inst
    dict set is_new $inst 1
    if {[is_gate $inst]} {
        $inst swapMaster [$db findMaster $gate_cell]
        lappend new_gates $inst
    } elseif {[is_register $inst]} {
        lappend new_registers $inst
    }
}
puts "clock: [llength $new_cells] new cells, [llength $new_registers] registers, [llength $new_gates] clock gates"
if {![llength $new_registers]} {
    error "no unplaced registers in $eco_build/7_2_scan.odb"
}

# new sinks by clock: each new gate with its registers, and the registers on a root net
set domains {}
set gates_of {}
set ungated_of {}
set gated {}
foreach gate $new_gates {
    set clock [root_port [[$gate findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "clock gate [$gate getName] reaches no clock port"
    }
    dict lappend gates_of $clock $gate
    dict set domains $clock {}
    dict set gated $gate {}
}
foreach inst $new_registers {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [dict exists $gated $driver]} {
        dict lappend gated $driver $inst
    } elseif {$driver eq "" && [llength [$net getBTerms]]} {
        set clock [[lindex [$net getBTerms] 0] getName]
        dict lappend ungated_of $clock $inst
        dict set domains $clock {}
    } else {
        # a new register on an existing leaf would load it, which the ECO rules out
        error "register [$inst getName] is clocked by [$net getName], neither a new gate nor a clock port"
    }
}
foreach clock [dict keys $domains] {
    foreach key {gates_of ungated_of} {
        if {![dict exists [set $key] $clock]} {
            dict set $key $clock {}
        }
    }
}

# the root nets lose their new sinks before anything is measured, so the figures before
# are the release's tree
foreach inst [concat {*}[dict values $gates_of] {*}[dict values $ungated_of]] {
    [$inst findITerm CLK] disconnect
}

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
puts [format "clock: east band %.2f %.2f %.2f %.2f um" {*}[lmap value $band {ord::dbu_to_microns $value}]]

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

# every cell already placed is locked while the new ones are legalized
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        lappend unlocked $inst
    }
}

# clock sinks first, seeded by connectivity and legalized
set seeds [seed_locations $new_cells]

# a gate goes to the middle of its registers, since its own nets pull it toward its enable logic
foreach gate $new_gates {
    set registers [dict get $gated $gate]
    if {![llength $registers]} continue
    set x 0.0
    set y 0.0
    foreach inst $registers {
        lassign [dict get $seeds $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    dict set seeds $gate [list [expr {round($x / [llength $registers])}] [expr {round($y / [llength $registers])}]]
}
set sinks [concat $new_registers $new_gates]
foreach inst $sinks {
    place_at $inst [dict get $seeds $inst]
}
detailed_placement
foreach inst $sinks {
    $inst setPlacementStatus FIRM
}

set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set typical [list [sta::find_scene typical]]

proc slow_arrival {iterm} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    expr {1e12 * [dict get [lindex [dict values $arrival] 0] slow]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# load in fF and worst slew at the loads in ps, both at the typical corner
proc net_figures {net} {
    sta::worst_slack_cmd max
    set sta_net [get_nets [$net getName]]
    set load [expr {1e15 * [$sta_net capacitance [sta::find_scene typical] max]}]
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set vertex [lindex [[sta_pin $iterm] vertices] 0]
        foreach edge {rise fall} {
            set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $::typical max 0 3])}]
        }
    }
    list $load $slew
}

# the ring node's registers of each clock: their leaves, the branch above those leaves
# (the net that feeds the outermost gate, or else the leaf buffer), and their mean arrival
proc register_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne ""} {
        lappend path $net $driver
        set net [[clock_input $driver] getNet]
    }
    lappend path $net
}

proc most_common {values} {
    set counts {}
    foreach value $values {
        dict incr counts $value
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set watched {}
dict for {clock members} $domains {
    set prefixes {}
    foreach inst [concat [dict get $ungated_of $clock] {*}[lmap gate [dict get $gates_of $clock] {dict get $gated $gate}]] {
        lappend prefixes [lindex [split [$inst getName] .] 0]
    }
    set prefix [most_common $prefixes]
    set references {}
    set leaves {}
    set gated_branches {}
    set ungated_branches {}
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [dict exists $is_new $inst] || ![string match $prefix.* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        set path [register_path $iterm]
        if {[root_port [lindex $path end]] ne $clock} continue
        lappend references $iterm
        set leaf [lindex $path 1]
        dict lappend leaves $leaf $inst
        set branch ""
        foreach {net driver} $path {
            if {$driver ne "" && [is_gate $driver]} {
                set branch [[$driver findITerm CLK] getNet]
            }
        }
        if {$branch ne ""} {
            lappend gated_branches $branch
        } else {
            lappend ungated_branches [[clock_input $leaf] getNet]
        }
        foreach {net driver} $path {
            if {$net ne "" && ![dict exists $watched $net]} {
                dict set watched $net [net_figures $net]
            }
        }
    }
    if {![llength $references]} {
        error "no placed registers of $prefix on $clock to balance against"
    }
    set times [lmap iterm $references {slow_arrival $iterm}]
    set counts [lsort -integer [lmap {leaf insts} $leaves {llength $insts}]]
    set per_leaf [lindex $counts [expr {[llength $counts] / 2}]]
    set leaf_master [most_common [lmap {leaf insts} $leaves {[$leaf getMaster] getName}]]
    if {![llength $gated_branches]} {
        set gated_branches $ungated_branches
    }
    if {![llength $ungated_branches]} {
        set ungated_branches $gated_branches
    }
    dict set domains $clock target [mean $times]
    dict set domains $clock references $references
    dict set domains $clock times $times
    dict set domains $clock per_leaf $per_leaf
    dict set domains $clock leaf_master $leaf_master
    dict set domains $clock gated_branch [most_common $gated_branches]
    dict set domains $clock ungated_branch [most_common $ungated_branches]
    puts [format "clock: %s, %d registers of %s on %d leaves (%s, median %d registers), mean arrival %.1f ps at SS" \
        $clock [llength $references] $prefix [dict size $leaves] $leaf_master $per_leaf [mean $times]]
    puts "clock: $clock branches [[dict get $domains $clock gated_branch] getName] (gates) and [[dict get $domains $clock ungated_branch] getName] (registers)"
}

# registers split in halves across their longer side until each part fits on one leaf and
# within the leaf reach
proc clusters {insts size} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $insts] == 1 || ([llength $insts] <= $size && $span <= $::leaf_reach)} {
        return [list $insts]
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
    }} $index] $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]
}

# leaves for a group of registers, under a trunk buffer when there are several; returns the top
set serial 0
set new_clock_cells {}
proc build_leaves {insts per_leaf leaf_master} {
    global serial new_clock_cells trunk_buffer
    set leaves {}
    foreach cluster [clusters $insts $per_leaf] {
        set leaf [new_buffer $leaf_master eco_clock_leaf_[incr serial] [center_of $cluster]]
        set net [new_net eco_clock_leaf_$serial]
        [$leaf findITerm Y] connect $net
        foreach inst $cluster {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaves $leaf
        lappend new_clock_cells $leaf
    }
    if {[llength $leaves] == 1} {
        return [lindex $leaves 0]
    }
    set trunk [new_buffer $trunk_buffer eco_clock_trunk_[incr serial] [center_of $leaves]]
    set net [new_net eco_clock_trunk_$serial]
    [$trunk findITerm Y] connect $net
    foreach leaf $leaves {
        [$leaf findITerm A] connect $net
    }
    lappend new_clock_cells $trunk
    return $trunk
}

# each new gate drives leaves of its own, and the gates of a clock share one feed buffer on
# the gated branch; registers with no new gate get leaves on the register branch
set groups {}
dict for {clock members} $domains {
    set per_leaf [dict get $members per_leaf]
    set leaf_master [dict get $members leaf_master]
    set gates [dict get $gates_of $clock]
    if {[llength $gates]} {
        set feed [new_buffer $feed_buffer eco_clock_feed_$clock [center_of $gates]]
        set net [new_net eco_clock_feed_$clock]
        [$feed findITerm A] connect [dict get $members gated_branch]
        [$feed findITerm Y] connect $net
        lappend new_clock_cells $feed
        foreach gate $gates {
            [$gate findITerm CLK] connect $net
            set registers [dict get $gated $gate]
            if {![llength $registers]} continue
            set top [build_leaves $registers $per_leaf $leaf_master]
            [$top findITerm A] connect [output_net $gate]
            lappend groups [list $clock gate $gate $feed $registers]
        }
    }
    set registers [dict get $ungated_of $clock]
    if {[llength $registers]} {
        set top [build_leaves $registers $per_leaf $leaf_master]
        [$top findITerm A] connect [dict get $members ungated_branch]
        lappend groups [list $clock top $top $top $registers]
    }
}
detailed_placement
estimate_parasitics -placement

# balancing: a group that arrives late climbs one level of its clock's tree at its attach
# point, up to the first buffer below the clock port; one that arrives early takes delay
# buffers, behind the gate or in front of its top
proc group_arrival {registers} {
    mean [lmap inst $registers {slow_arrival [$inst findITerm CLK]}]
}

set delays 0
set delayed {}

# every group is measured first, and the climbs come after the delays, since insert_buffer
# after a connection made in the database stopped with EST-0104
for {set round 0} {$round < $balance_rounds} {incr round} {
    set counts {}
    foreach group $groups {
        lassign $group clock kind point attach registers
        set target [dict get $domains $clock target]
        set arrival [group_arrival $registers]
        lappend counts [expr {round(($target - $arrival) / $delay_step)}]
        puts [format "clock: round %d, %s at %.1f ps against %.1f ps" [expr {$round + 1}] [$point getName] $arrival $target]
    }
    set changed 0
    foreach group $groups count $counts {
        lassign $group clock kind point attach registers
        if {$count <= 0} continue
        lassign [$point getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set pins {}
        if {$kind eq "gate"} {
            foreach iterm [[output_net $point] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend pins [sta_pin $iterm]
                }
            }
        } else {
            set pins [sta_pin [$point findITerm A]]
            dict set delayed $attach 1
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -buffer_name eco_clock_delay -net_name eco_clock_delayed -location $location
        }
        incr delays $count
        incr changed
    }
    set climbed {}
    foreach group $groups count $counts {
        lassign $group clock kind point attach registers
        # a top that already has delay in front of it keeps its place
        if {$count >= 0 || [dict exists $climbed $attach] || [dict exists $delayed $attach]} continue
        set input [$attach findITerm A]
        set driver [driver_of [$input getNet]]
        if {$driver eq "" || ![is_buffer $driver]} continue
        set upper [[clock_input $driver] getNet]
        # the root net is left alone: a feed on ring_clk itself moved every ring register by 5 ps
        if {[driver_of $upper] eq ""} continue
        $input disconnect
        $input connect $upper
        dict set climbed $attach 1
        puts "clock: [$attach getName] moves up to [$upper getName]"
        incr changed
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# the new clock cells, delay buffers included
set new_clock_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_clock_* [$inst getName]]} {
        lappend new_clock_cells $inst
    }
}
puts "clock: [llength $new_clock_cells] new clock cells, $delays delay buffers"

# figures after, for the nets watched before and for the new clock nets
set file [open $reports/eco_clock_leaves.txt w]
puts $file "Clock nets of the ring node and the new clock cells, placement parasitics, typical corner"
puts $file "load in fF, worst slew at the net's loads in ps"
puts $file ""
puts $file [format "%-44s %-22s %8s %8s %8s %8s %8s" driver master "load" "load" "slew" "slew" "change"]
puts $file [format "%-44s %-22s %8s %8s %8s %8s %8s" "" "" before after before after "fF"]
set changed_nets 0
dict for {net before} $watched {
    set driver [driver_of $net]
    set name [expr {$driver eq "" ? "port [root_port $net]" : [$driver getName]}]
    set master [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
    lassign $before load_before slew_before
    lassign [net_figures $net] load_after slew_after
    set change [expr {$load_after - $load_before}]
    if {abs($change) > 0.01} {
        incr changed_nets
    }
    puts $file [format "%-44s %-22s %8.2f %8.2f %8.1f %8.1f %8.2f" $name $master $load_before $load_after $slew_before $slew_after $change]
}
puts $file ""
puts $file "$changed_nets existing clock nets changed load by more than 0.01 fF"
puts $file ""
puts $file [format "%-44s %-22s %8s %8s %8s %8s" "new driver" master "load" "slew" "sinks" "reach um"]
set worst_slew 0.0
set worst_reach 0.0
foreach inst $new_clock_cells {
    set net [output_net $inst]
    lassign [net_figures $net] load slew
    set worst_slew [expr {max($worst_slew, $slew)}]
    set reach 0.0
    set loads 0
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]])}]
    }
    if {[string match eco_clock_leaf_* [$inst getName]]} {
        set worst_reach [expr {max($worst_reach, $reach)}]
    }
    puts $file [format "%-44s %-22s %8.2f %8.1f %8d %8.1f" [$inst getName] [[$inst getMaster] getName] $load $slew $loads $reach]
}
foreach gate $new_gates {
    lassign [net_figures [output_net $gate]] load slew
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $file [format "%-44s %-22s %8.2f %8.1f %8d %8s" [$gate getName] [[$gate getMaster] getName] $load $slew \
        [expr {[llength [[output_net $gate] getITerms]] - 1}] -]
}
puts $file ""
puts $file [format "%-20s %-12s %10s %10s %10s %10s" group clock "registers" "mean ps" "min ps" "max ps"]
foreach group $groups {
    lassign $group clock kind point attach registers
    set times [lmap inst $registers {slow_arrival [$inst findITerm CLK]}]
    puts $file [format "%-44s %-10s %6d %8.1f %8.1f %8.1f  target %.1f ps at SS" [$point getName] $clock [llength $registers] \
        [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $domains $clock target]]
}
puts $file ""
puts $file "the ring node's registers, arrival at SS before and after"
dict for {clock members} $domains {
    set before [dict get $members times]
    set after [lmap iterm [dict get $members references] {slow_arrival $iterm}]
    set shift 0.0
    foreach old $before new $after {
        set shift [expr {max($shift, abs($new - $old))}]
    }
    set line [format "%s: %d registers, mean %.1f ps before and %.1f ps after, largest change %.2f ps" \
        $clock [llength $before] [mean $before] [mean $after] $shift]
    puts $file $line
    puts "clock: $line"
}
puts $file ""
puts $file [format "worst slew on the new clock nets %.1f ps at TT, limit %.0f ps; farthest register %.1f um from its leaf, reach %.0f um" \
    $worst_slew $clock_slew_limit $worst_reach $leaf_reach]
close $file
puts [format "clock: worst new clock net slew %.1f ps at TT, farthest register %.1f um from its leaf, %d existing clock nets changed load" \
    $worst_slew $worst_reach $changed_nets]

# fill back wherever no new cell stands, and the old cells unlocked again
set rows {}
foreach inst [concat $sinks $new_clock_cells] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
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
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [concat $unlocked $sinks] {
    $inst setPlacementStatus PLACED
}
puts "clock: [llength $removed] of [llength $fill] fill cells removed under new cells"
set file [open $reports/eco_clock_fill.txt w]
puts $file [join $removed \n]
close $file

write_db $eco_build/7_3_clock.odb
