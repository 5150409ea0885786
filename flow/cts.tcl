source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# port buffers
set port_buffer BUFx4_ASAP7_75t_L

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set leaf_reach 10.0

# gate balancing
set delay_buffer BUFx4_ASAP7_75t_L
set sram_rounds 6
# a BUFx4 that drives the next takes about 26 ps at the slow corner; a smaller step
# overshoots, and balancing only ever adds delay
set delay_step 26.0
set balance_percentile 75
set balance_rounds 6
set leaf_margin 20.0
set port_margin 30.0
set port_final_margin 20.0
set port_reach 40.0

# useful skew
set skew_buffer BUFx2_ASAP7_75t_L
set skew_rounds 5
set skew_keep 60

source flow/corners.tcl
read_db $build/4_place.odb
read_sdc constraints/ledger_mlpb_func.sdc

# the RTL's clock gates are RVT, three times slower at SS than at FF where the tree's LVT
# buffers are not even twice, so every gate on a branch moved its registers by 30 ps
# between the corners; the tree takes them in LVT
set gate_cell ICGx1_ASAP7_75t_L
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    }
}

# the constraints hold scan_en constant in both modes, which keeps repair off its net
# and hides the scan inputs of the flops, so the flow frees it and times no path from it;
# in shift the tester drives the resets with a hold check, so repair restores that check
proc repair_constraints {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
}
repair_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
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

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# every port that switches meets a buffer, and nothing else, at the block edge; the
# scan controls are held by case analysis in both modes and keep their own trees
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# the tree builder's own latency balancing overrates the nested clock gates and delays
# the ungated registers and single gates by up to 180 ps more than the lanes, so it is
# left off; the ungated registers of a clock take one buffer of their own, which gives
# them one balancing point below
foreach clock_net {clk ring_clk} {
    set net [$block findNet $clock_net]
    set registers {}
    set gates 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend registers $iterm
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        } elseif {[is_gate $inst]} {
            incr gates
        }
    }
    if {!$gates || ![llength $registers]} continue
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${clock_net}_register_buffer]
    set register_net [odb::dbNet_create $block ${clock_net}_registers]
    $register_net setSigType CLOCK
    place_at $buffer [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $register_net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $register_net
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# the tree builder can leave a leaf buffer at its branch point tens of um from the
# registers that it drives, which breaks the clock slew limit there, so each leaf
# buffer moves to the middle of its registers, with the dummy loads beside it
set moved 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} continue
    set x 0
    set y 0
    set count 0
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[output_net $load] eq "NULL" && ![is_register $load]} {
            lappend dummies $load
            continue
        }
        if {![is_register $load] || [[$iterm getMTerm] getName] ne "CLK"} {
            set count 0
            break
        }
        lassign [$load getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr count
    }
    if {!$count} continue
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$driver getLocation] driver_x driver_y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $leaf_reach} {
        place_at $driver $x $y
        foreach dummy $dummies {
            place_at $dummy $x $y
        }
        incr moved
    }
}
puts "clock: $moved leaf buffers moved to their registers"

# the built tree's latencies from here on
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc
repair_constraints
estimate_parasitics -placement

# a register's balancing point is its outermost clock gate, or else the highest buffer
# above it whose subtree holds no clock gate; a register on a leaf that also feeds a gate
# is its own point
proc holds_gate {inst} {
    global gate_below
    if {[info exists gate_below($inst)]} {
        return $gate_below($inst)
    }
    set found 0
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_gate $load] || ([is_buffer $load] && [holds_gate $load])} {
                set found 1
                break
            }
        }
    }
    set gate_below($inst) $found
    return $found
}

proc balance_point {iterm} {
    set point ""
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne ""} {
        if {[is_gate $driver]} {
            set point $driver
        } elseif {($point eq "" || ![is_gate $point]) && ![holds_gate $driver]} {
            set point $driver
        }
        set net [[clock_input $driver] getNet]
    }
    return $point
}

# a gate's delay goes behind it, on its gated clock, so that it stops with the gate and
# costs no clock power while the unit idles
proc gated_loads {gate} {
    set loads {}
    foreach iterm [[output_net $gate] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [sta_pin $iterm]
        }
    }
    return $loads
}

# {point {latencies}} and {point {pins that a delay goes in front of}} at the slow corner
proc balance_groups {clock} {
    global gate_below
    array unset gate_below
    set times {}
    set pins {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set point [balance_point $iterm]
        if {$point eq ""} {
            set key "leaf [[$iterm getNet] getName]"
            dict lappend pins $key $pin
        } elseif {[is_gate $point]} {
            set key [$point getName]
            if {![dict exists $pins $key]} {
                dict set pins $key [gated_loads $point]
            }
        } else {
            set key [$point getName]
            dict set pins $key [sta_pin [clock_input $point]]
        }
        dict lappend times $key [expr {1e12 * [dict get $corners slow]}]
    }
    return [list $times $pins]
}

# the clock gates between a clock pin and its root, nearest first: a register may move only
# to a leaf with the same list, since a move across gates changes what the register stores
proc gate_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne ""} {
        if {[is_gate $driver]} {
            lappend chain [$driver getName]
        }
        set net [[clock_input $driver] getNet]
    }
    return $chain
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# a delay in front of several registers drives them as a leaf buffer would
proc delay_pins {pins count} {
    set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cell [expr {[llength $pins] > 1 ? $::clock_root_buffer : $::delay_buffer}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -buffer_name clock_delay -net_name clock_delayed -location $location
    }
}

# gate balancing: every group that arrives early against a high percentile of all
# register arrivals gets delay buffers in front of its point, or behind it for a gate
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    for {set round 0} {$round < $balance_rounds} {incr round} {
        lassign [balance_groups $clock] groups pins
        set all [lsort -real [concat {*}[dict values $groups]]]
        set target [lindex $all [expr {int($balance_percentile * [llength $all] / 100)}]]
        set added 0
        dict for {key times} $groups {
            set count [expr {int(($target - [mean $times]) / $delay_step)}]
            if {$count > 0} {
                delay_pins [dict get $pins $key] $count
                incr added $count
            }
        }
        puts [format "balance: %s round %d, target %.1f ps, %d delay buffers" $clock [expr {$round + 1}] $target $added]
        if {!$added} break
        estimate_parasitics -placement
    }
}

# leaf balancing: within a group, a leaf that still arrives leaf_margin early takes delay
# in front of its buffer, or at its registers where a clock gate drives them directly
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set leaves {}
        set all {}
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
            set time [expr {1e12 * [dict get $corners slow]}]
            lappend all $time
            dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [list $pin $time]
        }
        set all [lsort -real $all]
        set target [lindex $all [expr {int($balance_percentile * [llength $all] / 100)}]]
        set added 0
        dict for {leaf members} $leaves {
            set times {}
            set pins {}
            foreach member $members {
                lappend pins [lindex $member 0]
                lappend times [lindex $member 1]
            }
            if {[mean $times] > $target - $leaf_margin} continue
            set count [expr {int(($target - [mean $times]) / $delay_step)}]
            set driver [driver_of $leaf]
            if {[is_buffer $driver] && [llength [$leaf getITerms]] == [llength $pins] + 1} {
                set pins [list [sta_pin [clock_input $driver]]]
            }
            delay_pins $pins $count
            incr added $count
        }
        puts [format "balance: %s leaves, round %d, target %.1f ps, %d delay buffers" $clock [expr {$round + 1}] $target $added]
        if {!$added} break
        estimate_parasitics -placement
    }
}

# registers at the ports, which sign-off holds to the mean arrival
set port_registers {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}} {
        lappend inputs $port
    }
}
set outputs [get_ports -filter "direction == output"]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

# a port register left early gets delay at its own pin; one left late moves to the
# nearest leaf of its own group whose registers arrive near the mean
proc port_pass {margin} {
    global port_registers delay_step port_reach
    set early {}
    set late {}
    foreach clock_object [all_clocks] {
        set clock [get_full_name $clock_object]
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
        set all {}
        dict for {pin corners} $latencies {
            lappend all [expr {1e12 * [dict get $corners slow]}]
        }
        set center [mean $all]
        set leaves {}
        dict for {pin corners} $latencies {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend leaves [$iterm getNet] [expr {1e12 * [dict get $corners slow]}]
        }
        dict for {pin corners} $latencies {
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
            set time [expr {1e12 * [dict get $corners slow]}]
            if {$time < $center - $margin} {
                lappend early $pin [expr {max(1, int(($center - $time) / $delay_step + 0.5))}]
                puts [format "balance: %s at %.1f ps delayed toward %.1f ps" [get_full_name $pin] $time $center]
            } elseif {$time > $center + $margin} {
                set iterm [sta::sta_to_db_pin $pin]
                set point [balance_point $iterm]
                set gates [gate_chain $iterm]
                lassign [[$iterm getInst] getLocation] x y
                set best ""
                set distance 1e12
                dict for {leaf times} $leaves {
                    if {abs([mean $times] - $center) > $margin} continue
                    # only the tree builder's own leaves, since a register moved onto a net that
                    # insert_buffer made stops the parasitics estimate (EST-0104)
                    if {![string match clknet_* [$leaf getName]]} continue
                    set driver [driver_of $leaf]
                    if {$driver eq "" || [balance_point [lindex [$leaf getITerms] end]] ne $point} continue
                    if {[gate_chain [lindex [$leaf getITerms] end]] ne $gates} continue
                    lassign [$driver getLocation] leaf_x leaf_y
                    set far [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                    if {$far < $distance} {
                        set distance $far
                        set best $leaf
                    }
                }
                if {$best ne "" && [ord::dbu_to_microns $distance] < $port_reach} {
                    lappend late $pin $best
                    puts [format "balance: %s at %.1f ps moved to %s" [get_full_name $pin] $time [$best getName]]
                }
            }
        }
    }

    # early registers of one leaf share their delay, and the moves come after every delay,
    # since insert_buffer after a move stopped with EST-0104
    set groups {}
    foreach {pin count} $early {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $count]
    }
    dict for {net members} $groups {
        set pins [lmap member $members { lindex $member 0 }]
        set counts [lmap member $members { lindex $member 1 }]
        delay_pins $pins [expr {int([mean $counts] + 0.5)}]
    }
    estimate_parasitics -placement
    foreach {pin leaf} $late {
        # through the timer, which keeps the estimated parasitics of both nets
        foreach load [$leaf getITerms] {
            if {![$load isOutputSignal]} break
        }
        set net [get_nets -of_objects [sta_pin $load]]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin $net $pin
    }
    estimate_parasitics -placement
}
port_pass $port_margin

# the tree builder clocks the SRAMs from a macro tree of their own, which arrives early
# against the registers, so each SRAM takes delay buffers beside its clock pin until it
# comes within port_margin of the registers' mean
proc sram_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta_pin $pin] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    return [expr {1e12 * [dict get [lindex [dict values $arrival] 0] slow]}]
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm clk]
    }
}

set all {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend all [expr {1e12 * [dict get $corners slow]}]
}
set center [mean $all]
for {set round 0} {$round < $sram_rounds} {incr round} {
    set added 0
    foreach pin $sram_pins {
        set arrival [sram_arrival $pin]
        # the first round gives every SRAM a buffer at its pin, since a clock pin of 25 fF at
        # the end of a long leaf wire slowed the gates on that leaf by 200 ps
        if {$round > 0 && $arrival >= $center - $port_margin} continue
        lassign [$pin getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set count [expr {max(1, int(($center - $arrival) / $delay_step))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects [sta_pin $pin]] \
                -load_pins [sta_pin $pin] -buffer_name sram_clock_delay -net_name sram_clock_delayed \
                -location $location
        }
        incr added $count
    }
    if {!$added} break
    estimate_parasitics -placement
}
foreach pin $sram_pins {
    puts [format "clock: %s at %.1f ps, registers at %.1f ps" [[$pin getInst] getName] [sram_arrival $pin] $center]
}

report_clock_skew -setup > $reports/5_cts_skew_before_repair.rpt
report_cts -out_file $reports/5_cts_tree.rpt

# the long FP32 adder stages can miss setup by a few tens of ps while the next stage has
# hundreds to spare, so registers away from the ports that miss at D and keep skew_keep ps at QN get their
# clock one buffer later in each round; hold repair then pays for the shift
set delayed 0
for {set round 0} {$round < $skew_rounds} {incr round} {
    set late {}
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0 -endpoint_path_count 1] {
        lappend ends [$path pin]
    }
    # a timing query frees the paths found above, so only their pins are kept
    foreach pin $ends {
        if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} continue
        set inst [get_full_name [$pin instance]]
        # registers on port paths stay at the mean arrival that their budgets count from
        if {[dict exists $port_registers $inst]} continue
        set output [get_pins -quiet $inst/QN]
        if {$output eq "" || [get_property $output slack_max] < $skew_keep} continue
        set clock_pin [get_pins $inst/CLK]
        dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    if {![dict size $late]} break
    dict for {net pins} $late {
        insert_buffer -buffer_cell $skew_buffer -net $net -load_pins $pins -buffer_name skew_buffer -net_name skew_clock
        incr delayed [llength $pins]
    }
    estimate_parasitics -placement
    puts "useful skew: round [expr {$round + 1}], [dict size $late] buffers, worst setup [worst_slack -max]"
}
puts "useful skew: $delayed clock pins delayed"

# the SRAM delays and useful skew move the mean, so the port registers are checked again
port_pass $port_final_margin

source flow/scan_order.tcl
estimate_parasitics -placement
write_db $build/5_1_cts_tree.odb
