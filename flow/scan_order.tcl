# scan chains in clock order, sourced by cts.tcl once the tree is built
#
# A shift path from a register to the next one in its chain needs hold buffers whenever
# the second one is clocked later, and with chains laid out by location alone four hold
# buffers in five went there. Once the arrivals are known each chain is laid out again
# over the registers of one region: whole leaves of the tree in turn, from the latest to
# the earliest, so that a step either stays under one leaf buffer or goes to an earlier
# clock. The chains keep their lengths, and each starts and ends on a register near the
# mean arrival, since its scan ports count from there.

set scan_columns 5

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# the registers reached from a net through buffers, as {inst pin} pairs
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_flop $inst]} {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        } elseif {[is_buffer $inst]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}

proc scan_next {net} {
    set next ""
    foreach load [scan_loads $net] {
        lassign $load inst pin
        if {$pin eq "SI"} {
            if {$next ne ""} {
                error "scan: [$net getName] reaches two scan inputs"
            }
            set next $inst
        }
    }
    return $next
}

proc scan_net {inst} {
    [$inst findITerm QN] getNet
}

# the chains as stitched
set chain_file [open $build/scan_chains.txt]
set chain_rows [lrange [split [string trim [read $chain_file]] \n] 1 end]
close $chain_file
set chains {}
foreach row $chain_rows {
    lassign $row index clock length inverted
    set members {}
    set inst [scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$inst ne ""} {
        lappend members $inst
        set inst [scan_next [scan_net $inst]]
    }
    if {[llength $members] != $length} {
        error "scan: chain $index holds [llength $members] registers, scan_chains.txt says $length"
    }
    lappend chains [list $index $clock $members]
}

# arrivals at both corners, with their means for each clock
set scan_arrival {}
set scan_mean {}
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    set sums {slow 0.0 fast 0.0}
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set scan_arrival [$inst getName] $corners
        foreach corner {slow fast} {
            dict set sums $corner [expr {[dict get $sums $corner] + [dict get $corners $corner]}]
        }
        incr count
    }
    foreach corner {slow fast} {
        dict set scan_mean $clock $corner [expr {[dict get $sums $corner] / $count}]
    }
}

# order key: arrival against the mean, summed over the corners
proc scan_key {inst clock} {
    if {![dict exists $::scan_arrival [$inst getName]]} {
        return 2.0
    }
    set arrival [dict get $::scan_arrival [$inst getName]]
    set key 0.0
    foreach corner {slow fast} {
        set key [expr {$key + [dict get $arrival $corner] / [dict get $::scan_mean $clock $corner]}]
    }
    return $key
}

proc scan_offset {inst clock} {
    if {![dict exists $::scan_arrival [$inst getName]]} {
        return 1e3
    }
    set arrival [dict get $::scan_arrival [$inst getName]]
    set offset 0.0
    foreach corner {slow fast} {
        set offset [expr {max($offset, 1e12 * abs([dict get $arrival $corner] - [dict get $::scan_mean $clock $corner]))}]
    }
    return $offset
}

proc scan_xy {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc scan_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# leaves of the tree in a region, by the net at their clock pins
proc scan_leaves {members clock} {
    set leaves {}
    foreach inst $members {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf insts} $leaves {
        set key 0.0
        set offset 0.0
        foreach inst $insts {
            set key [expr {$key + [scan_key $inst $clock]}]
            set offset [expr {$offset + [scan_offset $inst $clock]}]
        }
        lappend ranked [list [expr {$key / [llength $insts]}] [expr {$offset / [llength $insts]}] $insts]
    }
    lsort -real -decreasing -index 0 $ranked
}

proc in_synchronizer {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# the chain over a region: the leaves from latest to earliest, turned so that it starts and
# ends at a leaf near the mean, each leaf visited nearest first
proc scan_order {members clock start} {
    set leaves [scan_leaves $members $clock]
    set count [llength $leaves]
    set best 0
    set cost 1e12
    for {set index 0} {$index < $count} {incr index} {
        set head [lindex $leaves $index]
        set tail [lindex $leaves [expr {($index + $count - 1) % $count}]]
        set free 0
        foreach inst [lindex $tail 2] {
            if {![in_synchronizer $inst]} {
                set free 1
            }
        }
        if {!$free} continue
        set here [expr {[lindex $head 1] + [lindex $tail 1]}]
        if {$here < $cost} {
            set cost $here
            set best $index
        }
    }
    set leaves [concat [lrange $leaves $best end] [lrange $leaves 0 [expr {$best - 1}]]]

    set order {}
    set here $start
    foreach leaf $leaves {
        set left [lindex $leaf 2]
        while {[llength $left]} {
            set nearest 0
            set distance 1e12
            for {set index 0} {$index < [llength $left]} {incr index} {
                set far [scan_distance $here [scan_xy [lindex $left $index]]]
                if {$far < $distance} {
                    set distance $far
                    set nearest $index
                }
            }
            set inst [lindex $left $nearest]
            lappend order $inst
            set here [scan_xy $inst]
            set left [lreplace $left $nearest $nearest]
        }
    }

    # a synchronizer's first stage must not drive scan_out
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [in_synchronizer [lindex $order $last]]} {
        incr last -1
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

# regions: the registers of a clock in columns, each column taken south to north or back,
# cut at the chains' lengths
proc scan_regions {members lengths} {
    global scan_columns block
    set core [$block getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set width [expr {[ord::dbu_to_microns [$core xMax]] - $left}]
    set placed {}
    foreach inst $members {
        lassign [scan_xy $inst] x y
        set column [expr {min($scan_columns - 1, int(($x - $left) / $width * $scan_columns))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend placed [list $column $along $inst]
    }
    set placed [lsort -real -index 1 $placed]
    set placed [lsort -integer -index 0 $placed]
    set regions {}
    set first 0
    foreach length $lengths {
        lappend regions [lmap entry [lrange $placed $first [expr {$first + $length - 1}]] { lindex $entry 2 }]
        incr first $length
    }
    return $regions
}

proc scan_connect {index order} {
    global block
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach load [$input getITerms] {
        if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
            set input [output_net [$load getInst]]
        }
    }
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_driver [driver_of $output]
    if {$port_driver eq "" || ![is_buffer $port_driver]} {
        error "scan: scan_out\[$index\] has no port buffer"
    }

    set previous $input
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [scan_net $inst]
    }
    set pin [$port_driver findITerm A]
    $pin disconnect
    $pin connect $previous
}

# buffers that fed only a scan input before the new order are left without loads
proc scan_sweep {} {
    global block
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_buffer $inst] || [[$inst getMaster] isBlock]} continue
            set net [output_net $inst]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

set synchronizers {}
set file [open $build/synchronizers.txt]
foreach path [split [string trim [read $file]] \n] {
    lappend synchronizers "$path."
}
close $file

# every chain of a clock is laid out again over the same number of registers
set clock_chains {}
foreach chain $chains {
    lassign $chain index clock members
    dict lappend clock_chains $clock [list $index $members]
}
set orders {}
dict for {clock entries} $clock_chains {
    set members {}
    set lengths {}
    foreach entry $entries {
        lappend members {*}[lindex $entry 1]
        lappend lengths [llength [lindex $entry 1]]
    }
    set regions [scan_regions $members $lengths]
    foreach entry $entries region $regions {
        set index [lindex $entry 0]
        lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
        set start [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend orders $index [scan_order $region $clock $start]
    }
}

foreach {index order} $orders {
    scan_connect $index $order
}
puts "scan: [scan_sweep] buffers without loads removed"

# the chains as laid out again, checked against the list
foreach row $chain_rows {
    lassign $row index clock length inverted
    set count 0
    set inst [scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$inst ne ""} {
        incr count
        set inst [scan_next [scan_net $inst]]
    }
    if {$count != $length} {
        error "scan: chain $index holds $count registers after ordering, not $length"
    }
    set order [dict get $orders $index]
    puts [format "scan: chain %d, %d registers, head %s at %.1f ps, tail %s at %.1f ps from the mean" $index $count \
        [[lindex $order 0] getName] [scan_offset [lindex $order 0] $clock] \
        [[lindex $order end] getName] [scan_offset [lindex $order end] $clock]]
}
