source flow/settings.tcl
read_db $::env(CHECK_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {pass name detail} {
    puts [format "%s  %-34s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# macros with their planned orientation and place: a north corner, the north edge, or under the table
set plan {
    down0 fakeram_256x128 *u_down_buffer*u_bank0*u_macro MY {north west}
    down1 fakeram_256x128 *u_down_buffer*u_bank1*u_macro MY north
    gateup0 fakeram_256x128 *u_gateup_buffer*u_bank0*u_macro R0 {north east}
    gateup1 fakeram_256x128 *u_gateup_buffer*u_bank1*u_macro R0 north
    preact fakeram_256x64 *u_preact_buffer*u_macro MY north
    table fakeram7_256x32 *u_table_sram*u_macro R0 north
    gradient fakeram7_128x64 *u_gradient_sram*u_macro R0 table
}
set macros {}
foreach {key master pattern orientation places} $plan {
    set found [find_macro $master $pattern]
    if {[llength $found] != 1} {
        result 0 "macro $key" "[llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $key $inst
    set box [$inst getBBox]
    set placed 1
    foreach place $places {
        switch $place {
            north { set placed [expr {$placed && [$box yMax] > [$core yMax] - 0.1 * $dbu}] }
            west { set placed [expr {$placed && [$box xMin] == [$core xMin]}] }
            east { set placed [expr {$placed && [$box xMax] > [$core xMax] - 0.1 * $dbu}] }
            table {
                set table_box [[dict get $macros table] getBBox]
                set placed [expr {$placed && [$box yMax] < [$table_box yMin] && [$box xMin] == [$table_box xMin]}]
            }
        }
    }
    result [expr {[$inst getOrient] eq $orientation && $placed}] "macro $key" \
        "[$inst getOrient], planned $orientation [join $places { and }][expr {$placed ? "" : ", misplaced"}]"
}
if {[dict size $macros] != 7} {
    puts "FAIL  the remaining checks need all seven macros"
    exit 1
}

# utilization as the core was sized: synthesized cells and macros over the core
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set synth_area 0.0
set unknown {}
set instances 0
set synth_netlist [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "$::env(FLOW_BUILD)/1_synth.v"}]
if {[file readable $synth_netlist]} {
    set netlist [open $synth_netlist]
    foreach {line name} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\($} [read $netlist]] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            lappend unknown $name
            continue
        }
        set synth_area [expr {$synth_area + [area $master]}]
        incr instances
    }
    close $netlist
    set sized [expr {100 * $synth_area / $core_area}]
    # one point of tolerance covers the core's sides rounded to whole rows and sites
    result [expr {$instances > 0 && ![llength $unknown] && abs($sized - 100 * $utilization) <= 1.0}] "utilization at floorplan" \
        [format "%.1f%% from %d synthesized instances, planned %.0f%% within one point%s" $sized $instances \
            [expr {100 * $utilization}] [expr {[llength $unknown] ? ", no master [lindex $unknown 0]" : ""}]]
} else {
    result 0 "utilization at floorplan" "no synthesized netlist $synth_netlist"
}

# utilization of this database, which after the clock tree, hold repair and fill is not the start
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
puts [format "INFO  %-34s %.1f%%, %.0f um2 of cells and %.0f um2 of macros over %.0f um2, fill and taps left out" \
    "utilization of the database" [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# regions bounded by the macros
set halo [expr {round($macro_halo * $dbu)}]
set weights_bottom [expr {min([[[dict get $macros down0] getBBox] yMin], [[[dict get $macros gateup0] getBBox] yMin]) - $halo}]
set strip_bottom [expr {min([[[dict get $macros preact] getBBox] yMin], [[[dict get $macros gradient] getBBox] yMin]) - $halo}]
set center_west [expr {max([[[dict get $macros down0] getBBox] xMax], [[[dict get $macros down1] getBBox] xMax]) + $halo}]
set center_east [expr {min([[[dict get $macros gateup0] getBBox] xMin], [[[dict get $macros gateup1] getBBox] xMin]) - $halo}]
set regions [list \
    "west band" [list [$core xMin] [$core yMin] $center_west $weights_bottom] \
    "down weights" [list [$core xMin] $weights_bottom $center_west [$core yMax]] \
    "lanes" [list $center_west [$core yMin] $center_east $strip_bottom] \
    "north strip" [list $center_west $strip_bottom $center_east [$core yMax]] \
    "gate and up weights" [list $center_east $weights_bottom [$core xMax] [$core yMax]] \
    "east band" [list $center_east [$core yMin] [$core xMax] $weights_bottom]]

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set rows [expr {$rows + double([overlap $x0 $x1 [$row_box xMin] [$row_box xMax]]) * [overlap $y0 $y1 [$row_box yMin] [$row_box yMax]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set density [expr {$rows > 0 ? 100 * $cells / $rows : 100.0}]
    result [expr {$density <= 100 * $region_density_limit}] "density $name" \
        [format "%.1f%% of %.0f um2 of rows, limit %.0f%%" $density [expr {$rows / $dbu / $dbu}] [expr {100 * $region_density_limit}]]
}

# keep-outs: a halo, a placement blockage over it, and no row inside it
foreach {key inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set inst_halo [$inst getHalo]
    set has_halo [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo && [$inst_halo yMin] >= $halo && [$inst_halo xMax] >= $halo && [$inst_halo yMax] >= $halo}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage_box xMin] <= max($x0, [$core xMin]) && [$blockage_box yMin] <= max($y0, [$core yMin])
            && [$blockage_box xMax] >= min($x1, [$core xMax]) && [$blockage_box yMax] >= min($y1, [$core yMax])} {
            set blocked 1
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlap $x0 $x1 [$row_box xMin] [$row_box xMax]] > 0 && [overlap $y0 $y1 [$row_box yMin] [$row_box yMax]] > 0} {
            incr rows
        }
    }
    result [expr {$has_halo && $blocked && !$rows}] "keep-out $key" \
        "halo [expr {$has_halo ? "set" : "missing"}], blockage [expr {$blocked ? "set" : "missing"}], $rows rows inside"
}

# pins by edge
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$y1 == [$::die yMax]} { return north }
    if {$y0 == [$::die yMin]} { return south }
    if {$x1 == [$::die xMax]} { return east }
    if {$x0 == [$::die xMin]} { return west }
    return inside
}

set sides {north {clk rst_n op_*} south {psr_* psw_*} east {ring_*} west {scan_*}}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set box [pin_box $name]
    set edge [expr {[llength $box] ? [edge_of $box] : "unplaced"}]
    if {$edge ne $expected} {
        lappend wrong "$name $edge"
    }
    incr count
}
result [expr {![llength $wrong]}] "pin edges" "$count pins, [llength $wrong] off their edge [lrange $wrong 0 3]"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set far 0
foreach name {clk rst_n} {
    lassign [pin_box $name] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2 - $middle) > 1.0 * $dbu} {
        incr far
    }
}
result [expr {!$far}] "clock and reset at the middle" "$far of clk and rst_n more than 1 um from the middle of the north edge"

# each lane's partial-sum bits lie in its own slice, west to east, with control between lanes 1 and 2
set spans {}
for {set lane 0} {$lane < 4} {incr lane} {
    set low {}
    set high {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        foreach name [list "psr_rsp_data\[$bit\]" "psw_data\[$bit\]"] {
            lassign [pin_box $name] x0 y0 x1 y1
            set low [expr {$low eq "" ? $x0 : min($low, $x0)}]
            set high [expr {$high eq "" ? $x1 : max($high, $x1)}]
        }
    }
    lappend spans $low $high
}
set control_low {}
set control_high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^ps[rw]_} $name] || [regexp {_data\[} $name]} continue
    lassign [pin_box $name] x0 y0 x1 y1
    set control_low [expr {$control_low eq "" ? $x0 : min($control_low, $x0)}]
    set control_high [expr {$control_high eq "" ? $x1 : max($control_high, $x1)}]
}
lassign $spans low0 high0 low1 high1 low2 high2 low3 high3
result [expr {$high0 < $low1 && $high1 < $control_low && $control_high < $low2 && $high2 < $low3}] "lane slices" \
    [format "lanes %.1f-%.1f %.1f-%.1f control %.1f-%.1f lanes %.1f-%.1f %.1f-%.1f um" \
        [microns $low0] [microns $high0] [microns $low1] [microns $high1] [microns $control_low] [microns $control_high] \
        [microns $low2] [microns $high2] [microns $low3] [microns $high3]]

# scan chains, traced from each scan_in through SI pins and any buffers to its scan_out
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

proc next_in_chain {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {none {}}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set domains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 15 ? "clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set clocks {}
    set end none
    set step [next_in_chain [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]]
    while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
        set inst [lindex $step 1]
        incr length
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        set step [next_in_chain [[$inst findITerm QN] getNet]]
    }
    lassign $step kind name
    set pass [expr {$kind eq "port" && $name eq "scan_out\[$chain\]" && $length > 0 && [dict keys $clocks] eq $expected}]
    if {$pass} {
        dict incr domains $expected
        incr chained $length
    }
    result $pass "scan chain $chain" "$length flops on [join [dict keys $clocks] {, }], ends at [expr {$kind eq "port" ? $name : "no port"}]"
}
result [expr {[dict get [dict merge {clk 0 ring_clk 0} $domains] clk] == 15 && [dict get [dict merge {clk 0 ring_clk 0} $domains] ring_clk] == 1 && $chained == $scan_flops}] \
    "scan chains complete" "[dict size $domains] clocks, $chained of $scan_flops scan flops in sound chains"

# routing layers, signals within M1 to M7 and supplies on M8 and M9 only
proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_signal [layer_level M7]
set signal_top 0
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    set signal_top [expr {max($signal_top, [layer_level $high])}]
}
result [expr {$signal_top <= $top_signal}] "signal layers" "signals $signal_layers, clocks $clock_layers"

set high_signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_signals
            }
        }
    }
}
result [expr {!$high_signals}] "signal pins" "$high_signals signal pins above M7"

set supply_layers {}
set m7_straps 0
set m7_other 0
set m7_strap_width [expr {round($m7_width * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || max([$box getDX], [$box getDY]) <= 2 * $dbu} continue
            if {[$box getDY] > [$box getDX] && [$box getDX] == $m7_strap_width} {
                incr m7_straps
            } else {
                incr m7_other
            }
        }
    }
}
result [expr {[lsort [dict keys $supply_layers]] eq {M8 M9}}] "supply pins" "on [join [lsort [dict keys $supply_layers]] {, }]"
result [expr {$m7_straps && !$m7_other}] "M7 straps" \
    "$m7_straps vertical supply straps $m7_width um wide on M7, $m7_other other supply shapes longer than 2 um"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
