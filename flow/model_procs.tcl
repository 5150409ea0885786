# worst slack in ps of every signal port, one line per check, transition at the port and
# clock: the capture clock of an input, the launch clock of an output
proc port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set input [expr {[get_property $port direction] eq "input"}]
        foreach {check side} {setup max hold min} {
            foreach rf {rise fall} {
                if {$input} {
                    set paths [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set paths [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                }
                set worst {}
                foreach path $paths {
                    set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
                    if {$clock eq ""} continue
                    set clock [get_name $clock]
                    set slack [get_property $path slack]
                    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                        dict set worst $clock $slack
                    }
                }
                dict for {clock slack} $worst {
                    puts $handle [format "%s %s %s %s %.4f" $name $check $rf $clock [expr {[sta::time_ui_sta $slack] * 1e12}]]
                }
            }
        }
    }
    close $handle
}

# {port check rf clock} -> slack in ps
proc read_slacks {file} {
    set slacks {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line port check rf clock slack
        dict set slacks [list $port $check $rf $clock] $slack
    }
    close $handle
    return $slacks
}

# copy of a model with each check and clock-to-output table shifted by the offset of its
# port, check, transition and clock; side max takes the setup offsets on the output
# tables, side min the hold offsets with the opposite sign. An arc that the constraints
# leave untimed has no offset and stays as written.
proc shift_model {from to library offsets clocks side comment} {
    set handle [open $from]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set shifted 0
    set untimed {}
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line $lines {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"$comment\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            set check ""
            set sign 1
            switch -glob -- $type {
                setup_* { set check setup }
                hold_* { set check hold }
                rising_edge - falling_edge {
                    if {$side eq "max"} {
                        set check setup
                    } else {
                        set check hold
                        set sign -1
                    }
                }
            }
            set rf [dict get {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall rise_transition - fall_transition -} $table]
            if {$check ne "" && $rf ne "-"} {
                if {![dict exists $clocks $related]} {
                    error "$from: pin $pin has an arc from $related, which is no clock source"
                }
                set key [list $pin $check $rf [dict get $clocks $related]]
                if {[dict exists $offsets $key]} {
                    set offset [expr {$sign * [dict get $offsets $key]}]
                    set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]
                    set line "$head$values$tail"
                    incr shifted
                } else {
                    lappend untimed "$pin $type $rf from $related"
                }
            }
        }
        lappend out $line
    }
    set handle [open $to w]
    puts -nonewline $handle [join $out \n]
    close $handle
    return [list $shifted $untimed]
}
