source flow/settings.tcl
source flow/model_procs.tcl
set work $::env(MODEL_WORK)
set tag $::env(CORNER)
set library $::env(MODEL_LIBRARY)
set late_model $::env(MODEL_LATE)
set early_model $::env(MODEL_EARLY)
set checking [info exists ::env(MODEL_CHECK)]
set top $::env(DESIGN_TOP)

# the constraints name pins and library cells of the block, which the parent does not have
suppress_msg 353 363

# the port drivers, then the model as written or the two shifted ones
read_liberty [string map [list _SS_ _${tag}_] $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
if {$checking} {
    read_liberty -max $late_model
    read_liberty -min $early_model
} else {
    read_liberty $work/written.lib
}
set cell [get_lib_cells $library/$top]

# a parent that holds the block alone, its ports wired straight to the block's
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    lappend ports [list $direction [$port bus_name] [$port name]]
}
$iterator finish
set parent $work/parent.v
set handle [open $parent w]
puts $handle "module model_parent ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction bus name
    regexp {(\[\d+:\d+\])} $bus -> range
    puts $handle "  $direction [expr {$bus eq $name ? "" : "$range "}]$name;"
}
puts $handle "  $top u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $parent
link_design model_parent

# the block's constraints, with each reference pin replaced by the arrival that the flat
# session found there (late for max, early for min), since the parent has no clock tree
set references {}
set handle [open $work/references.txt]
while {[gets $handle line] >= 0} {
    lassign $line clock early late
    dict set references $clock [list $early $late]
}
close $handle
proc port_delay {command delay args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        set args [lreplace $args $at [expr {$at + 1}]]
        set clock [get_name [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]
        lassign [dict get $::references $clock] early late
        set reference [expr {"-min" in $args ? $early : $late}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $reference : $delay - $reference}]
    }
    ${command}_kept $delay {*}$args
}
foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_kept
    interp alias {} $command {} port_delay $command
}

# derates on the block's own cells name cells that the parent does not have, and the
# model's arcs take no derate, because they carry it already
rename set_timing_derate set_timing_derate_kept
proc set_timing_derate {args} {
    if {[llength $args] > 3} return
    set_timing_derate_kept {*}$args
}
proc current_design {args} {}
read_sdc $work/constraints.sdc
set_timing_derate_kept -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate_kept -cell_delay -late 1.0 [get_cells u_block]
set_operating_conditions -analysis_type on_chip_variation

set flat [read_slacks $work/flat.txt]
set measured $work/[expr {$checking ? "checked.txt" : "parent.txt"}]
port_slacks $measured
set modelled [read_slacks $measured]

# a port check that only one side has, or that differs after the shift, fails the model
set failed 0
set offsets {}
set worst_offset {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]] {
    if {![dict exists $flat $key] || ![dict exists $modelled $key]} {
        puts "MODEL $library [join $key { }] flat [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}] model [expr {[dict exists $modelled $key] ? [dict get $modelled $key] : "none"}]"
        incr failed
        continue
    }
    set offset [expr {[dict get $modelled $key] - [dict get $flat $key]}]
    dict set offsets $key $offset
    if {$worst_offset eq "" || abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_key $key
    }
}
if {$worst_offset eq ""} {
    puts "MODEL $library no port check in common"
    exit 1
}

if {$checking} {
    # the shifted models must give the flat slack of every port check
    set bound 0.05
    set off 0
    dict for {key offset} $offsets {
        if {abs($offset) > $bound} {
            puts "MODEL $library [join $key { }] flat [dict get $flat $key] model [dict get $modelled $key]"
            incr off
        }
    }
    puts [format "MODEL %s checked: %d port checks, largest difference %.4f ps at %s, %d beyond %.2f ps, %d on one side only" \
        $library [dict size $offsets] $worst_offset [join $worst_key { }] $off $bound $failed]
    exit [expr {$off || $failed}]
}
if {$failed} {
    puts "MODEL $library: $failed port checks are on one side only"
    exit 1
}

# the clock of each clock pin of the model
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] [get_name $clock]
    }
}
set comment "Generated by flow/views.tcl and flow/model_margins.tcl from 6_final.odb. The write_timing_model arcs are shifted port by port to the flat slack with the SDC's derates."
lassign [shift_model $work/written.lib $late_model $library $offsets $clocks max $comment] late untimed
lassign [shift_model $work/written.lib $early_model ${library}_min $offsets $clocks min $comment] early
set ranges {}
dict for {key offset} $offsets {
    lassign $key port check
    set range [list $check [expr {[get_property [get_ports $port] direction] eq "input" ? "inputs" : "outputs"}]]
    dict lappend ranges $range $offset
}
dict for {range values} $ranges {
    puts [format "MODEL %s %s of %s: written model above the flat slack by %.1f to %.1f ps" $library {*}$range \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach arc $untimed {
    puts "MODEL $library left as written, untimed by the constraints: $arc"
}
puts [format "MODEL %s shifted: %d port checks, largest offset %.4f ps at %s, %d late and %d early tables" \
    $library [dict size $offsets] $worst_offset [join $worst_key { }] $late $early]
