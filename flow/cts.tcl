source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# gate balancing
set delay_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_rounds 4
set delay_step 18.0
set balance_percentile 75
set balance_rounds 6
set port_margin 30.0
set port_reach 60.0

# useful skew
set skew_buffer BUFx2_ASAP7_75t_L
set skew_rounds 5
set skew_keep 60

# repair after the tree
set hold_margin 10
set setup_margin 0

source flow/corners.tcl
read_db $build/4_place.odb
read_sdc constraints/ledger_mlpb_func.sdc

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

# the tree builder would put the SRAMs on a macro tree of their own, clocked well apart
# from the registers, so their clock pins leave the net here and join the tree below
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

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
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${clock_net}_registers]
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
        } else {
            set key [$point getName]
            dict set pins $key [sta_pin [clock_input $point]]
        }
        dict lappend times $key [expr {1e12 * [dict get $corners slow]}]
    }
    return [list $times $pins]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc delay_pins {pins count} {
    set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::delay_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -buffer_name clock_delay -net_name clock_delay -location $location
    }
}

# gate balancing: every group that arrives early against a high percentile of all
# register arrivals gets delay buffers in front of its point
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
        if {$time < $center - $port_margin} {
            delay_pins [list $pin] [expr {int(($center - $time) / $delay_step)}]
            puts [format "balance: %s at %.1f ps delayed toward %.1f ps" [get_full_name $pin] $time $center]
        } elseif {$time > $center + $port_margin} {
            set iterm [sta::sta_to_db_pin $pin]
            set point [balance_point $iterm]
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set distance 1e12
            dict for {leaf times} $leaves {
                if {abs([mean $times] - $center) > $port_margin / 2} continue
                set driver [driver_of $leaf]
                if {$driver eq "" || [balance_point [lindex [$leaf getITerms] end]] ne $point} continue
                lassign [$driver getLocation] leaf_x leaf_y
                set far [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$far < $distance} {
                    set distance $far
                    set best $leaf
                }
            }
            if {$best ne "" && [ord::dbu_to_microns $distance] < $port_reach} {
                $iterm disconnect
                $iterm connect $best
                puts [format "balance: %s at %.1f ps moved to %s" [get_full_name $pin] $time [$best getName]]
            }
        }
    }
}
estimate_parasitics -placement

# each SRAM takes a buffer of its own beside the register leaf that stands nearest its
# clock pin; the buffer and its long wire take about as long as a leaf and more, so the
# buffer climbs the tree, staying beside its driver so that the long wire stays its own,
# while the SRAM arrives late, and takes delay while it arrives early
proc sram_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta_pin $pin] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    return [expr {1e12 * [dict get [lindex [dict values $arrival] 0] slow]}]
}

proc register_leaves {net} {
    set leaves {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            set loads 1
        } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
            set leaves [concat $leaves [register_leaves [output_net $inst]]]
        }
    }
    if {$loads} {
        lappend leaves $net
    }
    return $leaves
}

set sram_buffers {}
set index 0
foreach entry $sram_clocks {
    lassign $entry pin net
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 1e12
    foreach leaf [register_leaves $net] {
        set driver [driver_of $leaf]
        lassign [$driver getLocation] leaf_x leaf_y
        set far [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$far < $distance} {
            set distance $far
            set best $driver
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    place_at $buffer {*}[$best getLocation]
    [$buffer findITerm A] connect [[clock_input $best] getNet]
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    lappend sram_buffers [list $buffer $pin]
    incr index
}
estimate_parasitics -placement

set all {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend all [expr {1e12 * [dict get $corners slow]}]
}
set center [mean $all]
# reconnections come before delays in each round, since the resizer needs the estimate
# of every net that odb has changed
for {set round 0} {$round < $sram_rounds} {incr round} {
    set late {}
    set early {}
    foreach entry $sram_buffers {
        lassign $entry buffer pin
        set arrival [sram_arrival $pin]
        set input [$buffer findITerm A]
        set source [driver_of [$input getNet]]
        if {$arrival > $center + $port_margin && $source ne "" && [is_buffer $source]} {
            lappend late [list $input $source]
        } elseif {$arrival < $center - $port_margin} {
            lappend early [list $input [expr {int(($center - $arrival) / $delay_step)}]]
        }
    }
    if {![llength $late] && ![llength $early]} break
    foreach entry $late {
        lassign $entry input source
        $input disconnect
        $input connect [[clock_input $source] getNet]
        place_at [$input getInst] {*}[$source getLocation]
    }
    estimate_parasitics -placement
    foreach entry $early {
        lassign $entry input count
        delay_pins [list [sta_pin $input]] $count
    }
    estimate_parasitics -placement
}
foreach entry $sram_buffers {
    lassign $entry buffer pin
    puts [format "clock: %s at %.1f ps, registers at %.1f ps" [[$pin getInst] getName] [sram_arrival $pin] $center]
}

report_clock_skew -setup > $reports/5_cts_skew_before_repair.rpt
report_cts -out_file $reports/5_cts_tree.rpt

# the long FP32 adder stages can miss setup by a few tens of ps while the next stage has
# hundreds to spare, so registers that miss at D and keep skew_keep ps at QN get their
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
write_db $build/5_1_cts_tree.odb

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $build/5_cts.odb
