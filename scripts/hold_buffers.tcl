proc fail {message} {
    puts "HOLD BUFFERS FAIL: $message"
    exit 1
}

foreach name {HOLD_ODB HOLD_SPEF HOLD_CORNER HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file [file normalize $::env(HOLD_ODB)]
set spef_file [file normalize $::env(HOLD_SPEF)]
set corner $::env(HOLD_CORNER)
set report_file [file normalize $::env(HOLD_REPORT)]
if {$corner ni {SS TT FF}} {
    fail "HOLD_CORNER is $corner, not SS, TT or FF"
}
foreach file [list $odb_file $spef_file] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}
if {![file isdirectory [file dirname $report_file]]} {
    fail "no folder for $report_file"
}
# a failed run leaves no report behind
file delete $report_file

cd [file dirname [file dirname [file normalize [info script]]]]
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl

# one corner a session, with that corner's cells and the typical-only SRAM views
foreach lib [concat $lib_ss $macro_libs] {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $lib]} {
        fail "no liberty $lib"
    }
    read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_func.sdc

# parasitics on every hold buffer
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unreadable parasitic annotation report: [string range $annotation 0 200]"
}
foreach line [split $annotation \n] {
    if {[regexp {^\s*(hold[0-9]+/\S+)\s*$} $line -> pin]} {
        fail "hold buffer output $pin has no parasitics in $spef_file"
    }
}
set block [ord::get_db_block]

# hold uncertainty and the reference pins of the input delays, read back from the written
# constraints because the reference pins are chosen from the arrivals when the SDC is read
set written [file tempfile sdc_file .sdc]
close $written
write_sdc -no_timestamp $sdc_file
set written [open $sdc_file]
foreach line [split [read $written] \n] {
    if {[regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line -> value clock]} {
        set uncertainty($clock) $value
    } elseif {[regexp {^set_input_delay (\S+) .*-min .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
                   $line -> value reference port]} {
        set input_reference($port) [list $reference $value]
    }
}
close $written
file delete $sdc_file
foreach clock [get_clocks *] {
    if {![info exists uncertainty([get_name $clock])]} {
        fail "no hold uncertainty on clock [get_name $clock]"
    }
}

proc is_gate {inst_name} {
    string match ICG* [get_property [get_cells $inst_name] ref_name]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return ""
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc select {records key value} {
    lmap record $records {
        if {[dict get $record $key] ne $value} continue
        set record
    }
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc number {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

# early and late arrival in ps of the rising clock at a pin of the tree
proc clock_arrival {pin_name} {
    global arrival_cache
    if {[info exists arrival_cache($pin_name)]} {
        return $arrival_cache($pin_name)
    }
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set early ""
    set late ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![string match "*(clock prop)*" [$path tag]]} continue
            set time [expr {1e12 * [$path arrival]}]
            if {$side eq "min"} {
                set early [expr {$early eq "" ? $time : min($early, $time)}]
            } else {
                set late [expr {$late eq "" ? $time : max($late, $time)}]
            }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} {
        fail "no propagated clock arrival at $pin_name"
    }
    set arrival_cache($pin_name) [list $early $late]
    return $arrival_cache($pin_name)
}

proc stage_kind {inst_name} {
    set master [get_property [get_cells $inst_name] ref_name]
    if {[string match ICG* $master]} {
        return gates
    }
    foreach {pattern kind} {sram_clock_delay* sram_delay clock_delay* clock_delay skew_buffer* skew_buffers
        *_register_buffer tree clkbuf* tree} {
        if {[string match $pattern $inst_name]} {
            return $kind
        }
    }
    return other
}

# hold buffers and their cell delay
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
if {![llength $hold_buffers]} {
    fail "no hold buffers (instances hold<N>) in $odb_file"
}

set hold_masters {}
foreach inst $hold_buffers {
    set name [$inst getName]
    dict incr hold_masters [[$inst getMaster] getName]
    set vertex [lindex [[get_pins $name/Y] vertices] 0]
    set edges [$vertex in_edge_iterator]
    set delays {}
    while {[$edges has_next]} {
        set edge [$edges next]
        foreach arc [$edge timing_arcs] {
            lappend delays [expr {1e12 * [lindex [$edge arc_delays $arc] 0]}]
        }
    }
    $edges finish
    set buffer_delay($name) [mean $delays]
}

# starts and ends of the paths through each hold buffer, through chains of buffers and
# through the logic cone where a chain meets logic
proc chain_loads {pin} {
    set loads {}
    set queue [list $pin]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$load instance]
            if {[regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
                lappend queue [get_pins [get_full_name $inst]/Y]
            } else {
                lappend loads $load
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend loads [sta::find_pin [get_full_name $port]]
        }
    }
    return $loads
}

proc chain_driver {pin} {
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {$port ne ""} {
            return [sta::find_pin [get_full_name $port]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver instance]
        if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
            return $driver
        }
        set pin [get_pins [get_full_name $inst]/A]
    }
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [get_property [$pin instance] ref_name]
    if {$master in $::macro_masters} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        switch [get_property $pin lib_pin_name] {
            SI {return scan}
            D {return data}
            SE {return scan_enable}
        }
        return register
    }
    if {[string match TIE* $master]} {
        return constant
    }
    return logic
}

proc path_class {start end} {
    if {$start eq "port"} {
        return input
    }
    if {$end in {port scan sram}} {
        return [dict get {port output scan scan sram sram} $end]
    }
    if {$end eq "data" && $start eq "register"} {
        return register
    }
    return other
}

set hold_pins {}
foreach inst $hold_buffers {
    set name [$inst getName]
    set output [get_pins $name/Y]
    lappend hold_pins $output

    set ends {}
    foreach load [chain_loads $output] {
        set kind [pin_kind $load]
        if {$kind ne "logic"} {
            lappend ends $kind
            continue
        }
        set key [get_full_name $load]
        if {![info exists cone_ends($key)]} {
            set cone_ends($key) [lsort -unique [lmap end [get_fanout -from $load -endpoints_only -flat] {pin_kind $end}]]
        }
        lappend ends {*}$cone_ends($key)
    }

    set starts {}
    set driver [chain_driver [get_pins $name/A]]
    if {$driver eq ""} {
        set starts constant
    } elseif {[set kind [pin_kind $driver]] ne "logic"} {
        set starts $kind
    } else {
        set key [get_full_name $driver]
        if {![info exists cone_starts($key)]} {
            set cone_starts($key) [lsort -unique [lmap start [get_fanin -to $driver -startpoints_only -flat] {pin_kind $start}]]
        }
        set starts $cone_starts($key)
    }

    set found {}
    foreach start [lsort -unique $starts] {
        foreach end [lsort -unique $ends] {
            set class [path_class $start $end]
            lappend found $class
            lappend buffer_pairs($name) "$start to $end"
            if {$class eq "other"} {
                dict set other_buffer_kinds "$start to $end" 1
            }
        }
    }
    set buffer_classes($name) [lsort -unique $found]
}

# worst hold path to each endpoint among the paths through hold buffers
set path_ends [find_timing_paths -path_delay min -through $hold_pins -endpoint_path_count 1 \
    -group_path_count 1000000 -unique_paths_to_endpoint]
if {![llength $path_ends]} {
    fail "no timed hold path through a hold buffer"
}

set classes {input scan register sram output other}
set class_names {input "input ports" scan "scan inputs" register "register to register" sram "SRAM pins"
    output "output ports" other other}
set subclasses {leaf gate gates launch capture ungated}
set subclass_names {leaf "same leaf buffer" gate "same clock gate" gates "different clock gates"
    launch "gated launch only" capture "gated capture only" ungated "ungated, different leaves"}
set kinds {gates clock_delay skew_buffers sram_delay tree other wires}
set kind_names {gates gate clock_delay delay skew_buffers skew sram_delay SRAM tree tree other other wires wires}

set records {}
set checked 0
set worst_mismatch 0.0
foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    set start_pin [get_property $path_end startpoint]
    set slack [expr {1e12 * [$path_end slack]}]

    set start_kind [pin_kind $start_pin]
    set end_kind [pin_kind $end_pin]
    set class [path_class $start_kind $end_kind]
    if {$class eq "other"} {
        dict incr other_kinds "$start_kind to $end_kind"
    }

    # data path and the hold buffers on it
    set points [get_property $path_end points]
    set data_end [get_property [lindex $points end] arrival]
    set on_path_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]] && $previous ne ""} {
            set on_path_delay [expr {$on_path_delay + $arrival - $previous}]
        }
        set previous $arrival
    }

    # launch and capture clock paths, from the clock source
    if {[$start_pin is_top_level_port]} {
        set port [get_full_name $start_pin]
        if {![info exists input_reference($port)]} {
            fail "input $port has no reference pin for its hold input delay"
        }
        lassign $input_reference($port) reference input_delay
        set reference_path [sta::vertex_worst_arrival_path [lindex [[get_pins $reference] vertices] 0] min]
        set launch [lreverse [lmap pin [$reference_path pins] {get_full_name $pin}]]
    } else {
        set input_delay 0.0
        set data_pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
        set start_index [lsearch -exact $data_pins [get_full_name $start_pin]]
        set launch [lreverse [lrange $data_pins $start_index+1 end]]
    }
    set capture {}
    foreach pin [lreverse [[$path_end target_clk_path] pins]] {
        lappend capture [get_full_name $pin]
    }
    if {![llength $launch] || ![llength $capture]} {
        fail "no launch or capture clock path to $end_name"
    }
    set common -1
    set next 0
    while {$next < min([llength $launch], [llength $capture]) && [lindex $launch $next] eq [lindex $capture $next]} {
        set common $next
        incr next
    }
    if {$common < 0} {
        fail "launch and capture clock paths to $end_name share no pin"
    }
    lassign [clock_arrival [lindex $launch end]] launch_early launch_late
    lassign [clock_arrival [lindex $capture end]] capture_early capture_late
    lassign [clock_arrival [lindex $launch $common]] common_early common_late
    set common_crpr [expr {$common_late - $common_early}]
    # the tool gives its pessimism credit to Tcl only inside the required time, which is the
    # capture arrival plus uncertainty and margin less the credit
    set capture_clock [get_name [$path_end target_clk]]
    set crpr [expr {1e12 * ([$path_end target_clk_delay] + [$path_end margin] - [$path_end data_required_time])
        + $uncertainty($capture_clock)}]
    set skew [expr {$capture_late - $launch_early}]
    set nominal [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
    set derate [expr {$skew - $crpr - $nominal}]
    set data_delay [expr {$data_end - $launch_early - $input_delay - $on_path_delay}]

    # input delays get no credit, the rest must match the spread where the clock paths part
    if {$class ne "input"} {
        set worst_mismatch [expr {max($worst_mismatch, abs($crpr - $common_crpr))}]
        incr checked
    }

    # skew less CRPR by kind of stage on the uncommon clock paths
    set parts [dict create]
    foreach kind $kinds {
        dict set parts $kind 0.0
    }
    foreach {pins column sign} [list $capture 1 1.0 $launch 0 -1.0] {
        set previous [lindex [clock_arrival [lindex $pins $common]] $column]
        for {set index [expr {$common + 1}]} {$index < [llength $pins]} {incr index} {
            set pin [lindex $pins $index]
            set time [lindex [clock_arrival $pin] $column]
            set kind wires
            if {[regexp {^(.*)/[^/]+$} $pin -> inst] && [regexp {^(.*)/[^/]+$} [lindex $pins $index-1] -> before]
                && $inst eq $before} {
                set kind [stage_kind $inst]
            }
            dict set parts $kind [expr {[dict get $parts $kind] + $sign * ($time - $previous)}]
            set previous $time
        }
    }
    set total [expr {[tcl::mathop::+ {*}[dict values $parts]]}]
    if {abs($total - ($skew - $common_crpr)) > 0.5} {
        fail [format "skew parts of %s add to %.1f ps, not %.1f ps" $end_name $total [expr {$skew - $common_crpr}]]
    }

    # clock structure of register and scan paths
    set subclass ""
    if {$class in {register scan}} {
        set launch_leaf [lindex $launch end-1]
        set capture_leaf [lindex $capture end-1]
        set launch_gate ""
        set capture_gate ""
        foreach {pins variable} [list $launch launch_gate $capture capture_gate] {
            foreach pin [lreverse $pins] {
                if {[regexp {^(.*)/GCLK$} $pin -> inst] && [is_gate $inst]} {
                    set $variable $inst
                    break
                }
            }
        }
        if {$launch_leaf eq $capture_leaf} {
            set subclass leaf
        } elseif {$launch_gate ne "" && $launch_gate eq $capture_gate} {
            set subclass gate
        } elseif {$launch_gate ne "" && $capture_gate ne ""} {
            set subclass gates
        } elseif {$launch_gate ne ""} {
            set subclass launch
        } elseif {$capture_gate ne ""} {
            set subclass capture
        } else {
            set subclass ungated
        }
    }

    # cells on the uncommon capture path, and whether the path fails without its hold buffers
    set need [expr {$slack - $on_path_delay < 0}]
    foreach pin [lrange $capture $common+1 end] {
        if {[regexp {^(.*)/(Y|GCLK)$} $pin -> inst]} {
            dict incr capture_cells $inst
            dict incr capture_needed $inst $need
        }
    }

    lappend records [dict create class $class subclass $subclass need $need slack $slack skew $skew crpr $crpr \
        start [get_full_name $start_pin] end $end_name \
        nominal $nominal derate $derate data $data_delay buffer_delay $on_path_delay \
        parts $parts]
}

# buffers by class; a buffer without a timed hold path through it counts apart
set untimed {}
set class_buffers {}
set single_buffers {}
foreach inst $hold_buffers {
    set name [$inst getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} {
        lappend untimed $name
        foreach pair $buffer_pairs($name) {
            dict set untimed_kinds $pair 1
        }
        continue
    }
    foreach class $buffer_classes($name) {
        dict lappend class_buffers $class $name
    }
    if {[llength $buffer_classes($name)] == 1} {
        dict lappend single_buffers $buffer_classes($name) $name
    }
    dict set classified $name 1
}
if {![info exists classified]} {
    fail "no hold buffer has a timed hold path"
}

set file [open $report_file w]
puts $file "hold buffers of [file tail $odb_file] at $corner, func constraints, parasitics from [file tail $spef_file]"
puts $file [format "%d hold buffers (%s), %d drivers without parasitics, none of them a hold buffer" \
    [llength $hold_buffers] [join [lmap {master count} $hold_masters {string cat "$count $master"}] ", "] $unannotated]
set worst [lindex [lsort -real -index 1 [lmap record $records {list $record [dict get $record slack]}]] 0 0]
puts $file [format "%d endpoints with a hold path through a hold buffer, worst hold slack %.1f ps from %s to %s" \
    [llength $records] [dict get $worst slack] [dict get $worst start] [dict get $worst end]]
puts $file [format "pessimism credit checked against the tool on %d paths, largest difference %.2f ps" $checked $worst_mismatch]
puts $file ""
foreach port [lsort [array names input_reference]] {
    dict set references [lindex $input_reference($port) 0] 1
}
puts $file "input delays refer to [join [dict keys $references] {, }]"
puts $file ""
puts $file "Buffer delay is the early arc delay, mean of rise and fall, before the OCV derate. A buffer that feeds"
puts $file "endpoints of several classes counts in each, and the last column counts those of one class only."
puts $file ""
puts $file [format "%-22s %8s %12s %10s %8s" class buffers "delay ps" "mean ps" only]
proc buffer_row {file label names {single ""}} {
    global buffer_delay
    set delays [lmap name $names {set buffer_delay($name)}]
    puts $file [format "%-22s %8d %12.0f %10s %8s" $label [llength $names] [tcl::mathop::+ 0.0 {*}$delays] \
        [number [mean $delays]] $single]
}
foreach class $classes {
    set names {}
    if {[dict exists $class_buffers $class]} {
        set names [dict get $class_buffers $class]
    }
    set single 0
    if {[dict exists $single_buffers $class]} {
        set single [llength [dict get $single_buffers $class]]
    }
    buffer_row $file [dict get $class_names $class] $names $single
}
buffer_row $file "all, counted once" [dict keys $classified]
buffer_row $file "no timed hold path" $untimed
if {[info exists other_buffer_kinds]} {
    puts $file ""
    puts $file "other buffers start and end at: [join [dict keys $other_buffer_kinds] ", "]"
}
if {[info exists untimed_kinds]} {
    puts $file "untimed buffers start and end at: [join [dict keys $untimed_kinds] ", "]"
}

# hold paths by class
proc field {records key} {
    lmap record $records {dict get $record $key}
}
proc path_row {file label records} {
    if {![llength $records]} {
        puts $file [format "%-26s %6d" $label 0]
        return
    }
    puts $file [format "%-26s %6d %6d %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" $label \
        [llength $records] [tcl::mathop::+ {*}[field $records need]] \
        [number [tcl::mathfunc::min {*}[field $records slack]]] [number [median [field $records slack]]] \
        [number [median [field $records skew]]] [number [tcl::mathfunc::max {*}[field $records skew]]] \
        [number [median [field $records crpr]]] [number [tcl::mathfunc::min {*}[field $records crpr]]] \
        [number [median [field $records derate]]] [number [tcl::mathfunc::max {*}[field $records derate]]] \
        [number [median [field $records nominal]]] [number [tcl::mathfunc::max {*}[field $records nominal]]] \
        [number [median [field $records data]]] [number [tcl::mathfunc::min {*}[field $records data]]] \
        [number [median [field $records buffer_delay]]] [number [tcl::mathfunc::max {*}[field $records buffer_delay]]]]
}
set header [format "%-26s %6s %6s %15s %15s %15s %15s %15s %15s %15s" "" "" "" slack skew CRPR derate nominal \
    "data path" "hold buffers"]
set columns [format "%-26s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" class ends need min median \
    median max median min median max median max median min median max]
puts $file ""
puts $file "Worst hold path per endpoint through a hold buffer, in ps. Skew is the late capture clock arrival less"
puts $file "the early launch arrival (for input ports, the reference pin of the input delay), before the pessimism"
puts $file "credit (CRPR). Derate is the part of skew less CRPR that comes from the early and late spread on the"
puts $file "uncommon clock paths, and nominal is the rest, taken midway between early and late arrivals. The data"
puts $file "path runs from the launch clock pin and leaves out the hold buffers."
puts $file "Need counts the endpoints whose slack is less than the delay of the hold buffers on their path."
puts $file ""
puts $file $header
puts $file $columns
foreach class $classes {
    path_row $file [dict get $class_names $class] [select $records class $class]
}
path_row $file all $records
if {[info exists other_kinds]} {
    puts $file ""
    puts $file "other paths: [join [lmap {kind count} $other_kinds {string cat "$count $kind"}] ", "]"
}

# register and scan paths by clock structure
puts $file ""
puts $file $header
puts $file $columns
foreach class {register scan} {
    set members [select $records class $class]
    path_row $file [dict get $class_names $class] $members
    foreach subclass $subclasses {
        path_row $file "  [dict get $subclass_names $subclass]" [select $members subclass $subclass]
    }
}

# where the skew less CRPR comes from
proc parts_row {file label records} {
    global kinds
    if {![llength $records]} return
    set row [format "%-26s %6d" $label [llength $records]]
    set sum 0.0
    foreach kind $kinds {
        set value [mean [lmap record $records {dict get $record parts $kind}]]
        set sum [expr {$sum + $value}]
        append row [format " %8.1f" $value]
    }
    append row [format " %8.1f" $sum]
    puts $file $row
}
puts $file ""
puts $file "Mean skew less CRPR by stage on the uncommon clock paths, capture (late) less launch (early), in ps."
puts $file "Gate is the clock gates, delay the balancing cells clock_delay<N>, skew the useful-skew buffers, SRAM"
puts $file "the cells sram_clock_delay<N> and tree the tree's own buffers."
puts $file ""
puts $file [format "%-26s %6s [string repeat { %8s} [llength $kinds]] %8s" class ends \
    {*}[lmap kind $kinds {dict get $kind_names $kind}] total]
foreach class $classes {
    set members [select $records class $class]
    parts_row $file [dict get $class_names $class] $members
    if {$class in {register scan}} {
        foreach subclass $subclasses {
            parts_row $file "  [dict get $subclass_names $subclass]" [select $members subclass $subclass]
        }
    }
}

# clock tree cells most often on the uncommon capture path, then the gates and delay cells alone
proc cell_rows {file title cells needed kinds} {
    puts $file ""
    puts $file $title
    puts $file ""
    puts $file [format "%-64s %-20s %-8s %6s %6s %8s" cell master kind paths need "late ps"]
    set shown 0
    foreach {inst count} [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $cells]] {
        set kind [stage_kind $inst]
        if {$kind ni $kinds} continue
        set gate [is_gate $inst]
        set output [expr {$gate ? "$inst/GCLK" : "$inst/Y"}]
        set input [expr {$gate ? "$inst/CLK" : "$inst/A"}]
        set delay [expr {[lindex [clock_arrival $output] 1] - [lindex [clock_arrival $input] 1]}]
        puts $file [format "%-64s %-20s %-8s %6d %6d %8.1f" $inst [get_property [get_cells $inst] ref_name] \
            [dict get $::kind_names $kind] $count [dict get $needed $inst] $delay]
        if {[incr shown] == 10} break
    }
}
cell_rows $file "Clock tree cells most often on the uncommon capture path of these hold paths" \
    $capture_cells $capture_needed $kinds
cell_rows $file "Clock gates and delay cells most often on the uncommon capture path" \
    $capture_cells $capture_needed {gates clock_delay skew_buffers sram_delay}
close $file
puts "hold buffers: [llength $hold_buffers], [llength $records] endpoints, report in $report_file"
