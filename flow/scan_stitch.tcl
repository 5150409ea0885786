# chains by location after global placement, 15 on clk and chain 15 on ring_clk
set block [ord::get_db_block]

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set synchronizers {}
set file [open $build/synchronizers.txt]
foreach path [split [string trim [read $file]] \n] {
    lappend synchronizers "$path."
}
close $file

set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}

# each chain covers a band of rows, east along its lower half and back west along its upper
# half, so it starts and ends near the scan pins on the west edge
proc order_band {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 0 [lrange $members $half end]]
    return [concat $outward $inward]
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

set chains {}
foreach {clock count} {clk 15 ring_clk 1} {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set length [expr {int(ceil(double([llength $members]) / $count))}]
    for {set band 0} {$band < $count} {incr band} {
        lappend chains [list $clock [order_band [lrange $members [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]]]
    }
}

set file [open $build/scan_chains.txt w]
puts $file "chain clock flops inverted"
set index 0
foreach chain $chains {
    lassign $chain clock members
    set insts [lmap member $members { lindex $member 2 }]

    # a synchronizer's first stage must not drive scan_out, so no synchronizer flop ends a chain
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && [in_synchronizer [lindex $insts $last]]} {
        incr last -1
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
        }
        set previous [$output getNet]
    }

    # scan_out keeps any buffer that the netlist gave it, now fed from the chain
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    puts $file "$index $clock [llength $insts] [expr {[llength $insts] % 2}]"
    incr index
}
close $file

# ties left without loads by the rewired outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
