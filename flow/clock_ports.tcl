source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# a late port register climbs the tree to the level nearest the mean, since the port
# budgets count from the mean arrival and the ungated registers have no balancing of their
# own; each level is tried in turn, straight and through a buffer of its own between the
# level's driver and the register, and kept only while the clock slew at the pin stays within port_slew at
# SS with placement parasitics: a straight move estimated at 63.8 ps read 70.1 ps at TT once
# routed, against the limit of 60, so a straight move must estimate under 50 ps
set port_margin 20.0
# the stream credit registers 1 and 3 sit 105 and 108 um from the level above their leaf,
# and at a reach of 100 um they had no level but the leaf, whose buffered option is +73 and
# +83 ps late; the level above brought their neighbour, credit register 2, to +12.6 ps
set port_reach 120.0
set port_slew 50.0
set port_buffer_cell BUFx4_ASAP7_75t_L
# a move loads its level, which slows every register below it: six port buffers placed at
# their registers, each with its wire on one level-1 net, took a branch 68 ps later, so a
# move is kept only while the level's other loads stay within port_disturb of their
# arrival before any move, and later registers may share a buffer already placed
set port_disturb 10.0

source flow/corners.tcl
read_db $build/5_1_cts_tree.odb
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    expr {1e12 * [dict get [lindex [dict values $arrival] 0] slow]}
}

# registers at the ports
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

proc slow_slew {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    sta::Vertex_slew_scenes_string $vertex rise [list [sta::find_scene slow]] max 0 3
}

# each trial estimates the block's parasitics once, after all of its connections
proc connect_to {pin net} {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $net $pin
}

proc clock_center {clock} {
    set all {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend all [expr {1e12 * [dict get $corners slow]}]
    }
    expr {[tcl::mathop::+ {*}$all] / [llength $all]}
}

# the late registers and the levels above each, nearest first
# the mean is taken once per clock, before any move: a dozen moved pins shift the mean of
# a few thousand by well under a picosecond, and each recomputation times every clock pin
set late {}
set centers {}
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    set center [clock_center $clock]
    dict set centers $clock $center
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        set time [expr {1e12 * [dict get $corners slow]}]
        if {$time <= $center + $port_margin} continue
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set levels {}
        set stop "no buffer drives the pin"
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            set above [driver_of $net]
            if {$above eq ""} {
                set stop "[$net getName] has no driver"
                break
            }
            if {![string match BUF* [[$above getMaster] getName]]} {
                set stop "[$above getName] ([[$above getMaster] getName]) is no buffer"
                break
            }
            lassign [$above getLocation] above_x above_y
            set distance [ord::dbu_to_microns [expr {abs($above_x - $x) + abs($above_y - $y)}]]
            if {$distance > $port_reach} {
                set stop [format "%s is %.1f um away" [$above getName] $distance]
                break
            }
            lappend levels [get_nets -of_objects [sta_pin [$driver findITerm A]]]
            set driver $above
        }
        puts [format "clock ports: %s late by %+.1f ps, %d levels, stopped as %s" [get_full_name $pin] [expr {$time - $center}] [llength $levels] $stop]
        lappend late [list $clock $pin [get_nets -of_objects $pin] $levels]
    }
}

# a buffer of the register's own, with its output net; its input goes onto each level in
# turn, and it stands halfway between that level's driver and the register: placed at the
# register, its wire slowed the level's other loads by about 9 ps, and placed at the
# driver, it drove up to 120 um of M5 to the register at 60 to 107 ps of slew
proc port_buffer {pin index} {
    global block port_buffer_cell
    set iterm [sta::sta_to_db_pin $pin]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] clock_port_buffer_$index]
    set net [odb::dbNet_create $block clock_port_clk_$index]
    $net setSigType CLOCK
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc place_between {buffer tap pin} {
    lassign [$tap getLocation] tap_x tap_y
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    $buffer setLocation [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]
}

proc drop_buffer {buffer} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# arrival of each level's loads before any move
set baseline {}
foreach entry $late {
    foreach level [lindex $entry 3] {
        foreach load [get_pins -of_objects $level -filter "direction == input"] {
            dict set baseline [get_full_name $load] [slow_arrival $load]
        }
    }
}

proc disturbance {level {reference {}}} {
    global baseline
    if {$reference eq ""} {
        set reference $baseline
    }
    set worst 0.0
    foreach load [get_pins -of_objects $level -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $reference $name]} {
            set worst [expr {max($worst, [slow_arrival $load] - [dict get $reference $name])}]
        }
    }
    return $worst
}

# the buffers kept so far, as {net x y}
set shared {}

set buffers 0
foreach entry $late {
    lassign $entry clock pin home levels
    set name [get_full_name $pin]
    set center [dict get $centers $clock]
    set best [list straight $home]
    set best_off [expr {[slow_arrival $pin] - $center}]
    set start $best_off
    # a buffer already placed within reach
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    foreach candidate $shared {
        lassign $candidate net net_x net_y
        if {[ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]] > $port_reach} continue
        set reference {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            dict set reference [get_full_name $load] [slow_arrival $load]
        }
        connect_to $pin $net
        estimate_parasitics -placement
        set off [expr {[slow_arrival $pin] - $center}]
        set slew [slow_slew $pin]
        set disturb [disturbance $net $reference]
        puts [format "clock ports: %s shares %s, %+.1f ps, slew %.1f ps, its registers %+.1f ps" $name [get_full_name $net] $off $slew $disturb]
        if {$slew <= $port_slew && $disturb <= $port_disturb && abs($off) < abs($best_off)} {
            set best [list shared $net]
            set best_off $off
        }
        connect_to $pin $home
        estimate_parasitics -placement
    }

    set buffer [port_buffer $pin $buffers]
    set buffered [get_nets [[[$buffer findITerm Y] getNet] getName]]
    set buffer_input [get_pins [$buffer getName]/A]
    foreach level $levels {
        connect_to $pin $level
        estimate_parasitics -placement
        set off [expr {[slow_arrival $pin] - $center}]
        set slew [slow_slew $pin]
        set disturb [disturbance $level]
        puts [format "clock ports: %s on %s, %+.1f ps, slew %.1f ps, level loads %+.1f ps" $name [get_full_name $level] $off $slew $disturb]
        if {$slew <= $port_slew && $disturb <= $port_disturb && abs($off) < abs($best_off)} {
            set best [list straight $level]
            set best_off $off
        }
        connect_to $pin $buffered
        if {[get_nets -quiet -of_objects $buffer_input] ne ""} {
            disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
        }
        connect_pin $level $buffer_input
        place_between $buffer [driver_of [sta::sta_to_db_net $level]] $pin
        estimate_parasitics -placement
        set off [expr {[slow_arrival $pin] - $center}]
        set slew [slow_slew $pin]
        set disturb [disturbance $level]
        puts [format "clock ports: %s through a buffer on %s, %+.1f ps, slew %.1f ps, level loads %+.1f ps" $name [get_full_name $level] $off $slew $disturb]
        if {$slew <= $port_slew && $disturb <= $port_disturb && abs($off) < abs($best_off)} {
            set best [list buffered $level]
            set best_off $off
        }
        if {$off < 0} break
    }
    lassign $best how net
    if {$how eq "buffered"} {
        connect_to $pin $buffered
        disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
        connect_pin $net $buffer_input
        place_between $buffer [driver_of [sta::sta_to_db_net $net]] $pin
        lassign [$buffer getLocation] buffer_x buffer_y
        lappend shared [list $buffered $buffer_x $buffer_y]
        incr buffers
    } else {
        connect_to $pin $net
        drop_buffer $buffer
    }
    estimate_parasitics -placement
    puts [format "clock ports: %s from %+.1f ps to %+.1f ps on %s, %s" $name $start [expr {[slow_arrival $pin] - $center}] [get_full_name $net] $how]
}
puts "clock ports: $buffers buffers added"
if {$buffers} {
    detailed_placement
    check_placement -verbose
}

global_connect
write_db $build/5_2_cts_ports.odb
