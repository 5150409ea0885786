source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set release $::env(FLOW_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports

# region around the ring node in which a chain's segment is taken
set ring_reach 20.0

read_db $build/7_1_patch.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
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

proc scan_chain {index} {
    set members {}
    set inst [scan_next [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
    while {$inst ne ""} {
        lappend members $inst
        set inst [scan_next [[$inst findITerm QN] getNet]]
    }
    return $members
}

# the clock port above a clock pin, through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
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

proc xy {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# the release's chains, traced in the database
set file [open $release/scan_chains.txt]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set chains {}
foreach row $rows {
    lassign $row index clock length inverted
    set members [scan_chain $index]
    if {[llength $members] != $length} {
        error "scan: chain $index holds [llength $members] registers, the release's list says $length"
    }
    dict set chains $index [list $clock $members]
}

# new flops by clock domain
set new_flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend new_flops $clock $inst
}

# ring node: the middle of the release's registers of each side, core side for clk and ring side for ring_clk
set node_prefix {clk u_ring_core. ring_clk u_ring.}
set node {}
foreach clock {clk ring_clk} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst] || [string first [dict get $node_prefix $clock] [$inst getName]] != 0} continue
        lassign [xy $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
    }
    dict set node $clock [list [expr {$x / $count}] [expr {$y / $count}]]
}

# insertion point: the chain of the clock with the register nearest the ring node, after the
# last register of the run of that chain's registers within ring_reach of the node around it
set insertions {}
set notes {}
foreach clock {clk ring_clk} {
    if {![llength [dict get $new_flops $clock]]} continue
    set center [dict get $node $clock]
    set best ""
    set best_distance 1e12
    dict for {index chain} $chains {
        lassign $chain chain_clock members
        if {$chain_clock ne $clock} continue
        set position 0
        foreach inst $members {
            set far [distance $center [xy $inst]]
            if {$far < $best_distance} {
                set best_distance $far
                set best [list $index $position]
            }
            incr position
        }
    }
    lassign $best index position
    set members [lindex [dict get $chains $index] 1]
    while {$position + 1 < [llength $members] && [distance $center [xy [lindex $members [expr {$position + 1}]]]] <= $ring_reach} {
        incr position
    }
    dict set insertions $clock [list $index $position]
    lappend notes [format "scan: %d new %s flops join chain %d after %s (%d of %d), %.1f um from the ring node at (%.1f, %.1f)" \
        [llength [dict get $new_flops $clock]] $clock $index [string map {\\ ""} [[lindex $members $position] getName]] [expr {$position + 1}] \
        [llength $members] [distance $center [xy [lindex $members $position]]] {*}$center]
    puts [lindex $notes end]
}

# scan twins, the same drive and flavour, with SE on the scan enable net of the register they follow
set swapped 0
dict for {clock insertion} $insertions {
    lassign $insertion index position
    set members [lindex [dict get $chains $index] 1]
    set after [lindex $members $position]
    set scan_enable [[$after findITerm SE] getNet]
    if {$position + 1 < [llength $members]} {
        set next_pin [[lindex $members [expr {$position + 1}]] findITerm SI]
    } else {
        set port_driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
        if {$port_driver eq "" || ![is_buffer $port_driver]} {
            error "scan: scan_out\[$index\] has no port buffer"
        }
        set next_pin [$port_driver findITerm A]
    }

    set previous [$next_pin getNet]
    set inserted {}
    set ordered [lsort -dictionary -index 0 [lmap inst [dict get $new_flops $clock] { list [$inst getName] $inst }]]
    foreach entry $ordered {
        set inst [lindex $entry 1]
        regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" && $pin eq "QN"} {
                set net [odb::dbNet_create $block "scan_$name"]
            }
            dict set nets $pin $net
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        [$scan findITerm SI] connect $previous
        set previous [dict get $nets QN]
        lappend inserted $scan
        incr swapped
    }
    $next_pin disconnect
    $next_pin connect $previous
    dict set chains $index [list $clock [concat [lrange $members 0 $position] $inserted [lrange $members [expr {$position + 1}] end]]]
}

# every chain traced again and written out, and every scan flop on one chain
set file [open $build/scan_chains.txt w]
puts $file "chain clock flops inverted"
set total 0
dict for {index chain} $chains {
    lassign $chain clock members
    set traced [scan_chain $index]
    if {$traced ne $members} {
        error "scan: chain $index traces [llength $traced] registers, [llength $members] expected"
    }
    puts $file "$index $clock [llength $members] [expr {[llength $members] % 2}]"
    incr total [llength $members]
}
close $file
set flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        incr flops
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is not a scan flop"
    }
}
if {$flops != $total} {
    error "scan: $flops scan flops, $total on the chains"
}
lappend notes "scan: $swapped new flops swapped and stitched, $total scan flops on [dict size $chains] chains"
puts [lindex $notes end]
set file [open $reports/eco_scan.txt w]
puts $file [join $notes \n]
close $file

write_db $build/7_2_scan.odb
write_verilog $build/7_2_scan.v
