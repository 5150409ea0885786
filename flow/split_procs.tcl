# Splits data nets whose loads see a slew near the limit on the global routes.
#
# repair_design leaves such nets alone: on the block of fef59fe it kept net2560 (BUFx24,
# 90 loads in u_ingress) at 300 ps of load slew on the global routes, above the 256 ps
# that its 20% slew margin asks for, and the routed wire of that net gave 518 ps against
# the limit of 320. Given a maximum fanout, it put one BUFx2 ahead of each group of 48 or
# 64 loads and left those nets at 310 to 450 ps. Here the loads of each such net are
# grouped by location (k-means, at most split_cluster_size a group), and each group gets
# a buffer of its own at its centre, driven by the net's old driver.
#
# Procedures of flow/split_loads.tcl, which splits the nets in a session of its own, and of
# flow/global_route.tcl, which reports the groups' slew on its own global routes.

set split_threshold 200.0
set split_min_loads 24
set split_cluster_size 24
set split_buffer_cell BUFx6f_ASAP7_75t_L

proc split_worst_slew {pins} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

proc split_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# k-means on load locations, seeded by the loads farthest apart in turn, so that the
# result does not depend on any random draw
proc split_clusters {pins k} {
    set points [lmap pin $pins { split_location $pin }]
    set centres [list [lindex $points 0]]
    while {[llength $centres] < $k} {
        set far -1
        set far_point {}
        foreach p $points {
            set d [expr {1e30}]
            foreach c $centres {
                set dc [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
                if {$dc < $d} { set d $dc }
            }
            if {$d > $far} { set far $d; set far_point $p }
        }
        lappend centres $far_point
    }
    for {set round 0} {$round < 20} {incr round} {
        set member {}
        foreach p $points {
            set best 0
            set bd 1e30
            for {set i 0} {$i < $k} {incr i} {
                set c [lindex $centres $i]
                set d [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
                if {$d < $bd} { set bd $d; set best $i }
            }
            lappend member $best
        }
        set new {}
        for {set i 0} {$i < $k} {incr i} {
            set sx 0.0; set sy 0.0; set n 0
            foreach p $points m $member {
                if {$m == $i} { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}]; incr n }
            }
            if {$n == 0} {
                lappend new [lindex $centres $i]
            } else {
                lappend new [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
        if {$new eq $centres} { break }
        set centres $new
    }
    set groups {}
    for {set i 0} {$i < $k} {incr i} {
        set g {}
        foreach pin $pins m $member { if {$m == $i} { lappend g $pin } }
        if {[llength $g] > 0} { lappend groups [list $g [lindex $centres $i]] }
    }
    return $groups
}

# the data nets to split, each as {net_name load_count worst_slew worst_pin}
proc split_candidates {} {
    global split_threshold split_min_loads
    set found {}
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL"} { continue }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} { continue }
        if {[get_property [lindex $drivers 0] is_clock]} { continue }
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] < $split_min_loads} { continue }
        lassign [split_worst_slew $loads] worst worst_pin
        if {$worst > $split_threshold} {
            lappend found [list [get_full_name $net] [llength $loads] $worst $worst_pin]
        }
    }
    return [lsort -real -decreasing -index 2 $found]
}

proc split_loads {file} {
    global split_cluster_size split_buffer_cell split_threshold
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $split_buffer_cell]
    set candidates [split_candidates]
    set out [open $file w]
    puts $out "# data nets whose worst load slew on the global routes exceeded $split_threshold ps, before the split"
    puts $out [format "%-14s %6s %10s %7s  %s" net loads slew_ps groups worst_load]
    set index 0
    set split {}
    foreach row $candidates {
        lassign $row name count worst worst_pin
        set net [get_nets $name]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set k [expr {($count + $split_cluster_size - 1) / $split_cluster_size}]
        set groups [split_clusters $loads $k]
        foreach group $groups {
            lassign $group pins centre
            # insert_buffer needs the detailed placer set up (it crashes in
            # Opendp::pointOffMacro otherwise), so the buffer is made in odb; the caller
            # legalizes and connects supplies
            set buffer [odb::dbInst_create $block $master split_buffer_$index]
            set out_net [odb::dbNet_create $block split_net_$index]
            [$buffer findITerm A] connect [sta::sta_to_db_net $net]
            [$buffer findITerm Y] connect $out_net
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $out_net
            }
            $buffer setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
            $buffer setPlacementStatus PLACED
            lappend split split_buffer_$index
            incr index
        }
        puts $out [format "%-14s %6d %10.1f %7d  %s" $name $count $worst [llength $groups] $worst_pin]
    }
    puts $out "# [llength $candidates] nets split into $index groups, each behind one $split_buffer_cell"
    close $out
    return $split
}

# worst load slew of the split groups, and the data nets still above the threshold
proc split_report {file buffers label} {
    set out [open $file a]
    set worst 0.0
    set worst_name ""
    foreach name $buffers {
        set n [get_nets -of_objects [get_pins $name/Y]]
        lassign [split_worst_slew [get_pins -of_objects $n -filter "direction==input"]] s p
        if {$s > $worst} { set worst $s; set worst_name $p }
    }
    puts $out [format "# %s: worst load slew of the groups %.1f ps at %s" $label $worst $worst_name]
    set after [split_candidates]
    puts $out "# data nets still above the threshold: [llength $after]"
    foreach row $after { puts $out [format "%-14s %6d %10.1f %7s  %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] - [lindex $row 3]] }
    close $out
}

# the buffers that flow/split_loads.tcl made, by name
proc split_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match split_buffer_* [$inst getName]]} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}
