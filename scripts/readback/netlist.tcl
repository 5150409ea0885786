source flow/settings.tcl
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set mode $::env(MODE)
set tag $::env(CORNER)
set top ledger_mlpb

# one corner a session, with the kit's own Liberty
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty [string map [list _SS_ _${tag}_] $lib]
}
read_verilog $views/$top.v
link_design $top

# the sign-off run's own reference registers, one a clock at each corner, when asked for
set references {}
foreach line [split [string trim $::env(READBACK_REFERENCES)] \n] {
    lassign $line clock pin
    dict set references $clock $pin
}
set label delivered
if {[info exists ::env(READBACK_SIGNOFF_REFERENCES)]} {
    set label signoff_references
    proc port_delay {command args} {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            set clock [get_name [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]
            lset args [expr {$at + 1}] [get_pins [dict get $::references $clock]]
        }
        ${command}_kept {*}$args
    }
    foreach command {set_input_delay set_output_delay} {
        rename $command ${command}_kept
        interp alias {} $command {} port_delay $command
    }
}
read_sdc $views/${top}_$mode.sdc

# the kit's clock gates stop the clock with SE held at 1, so scan_en is freed in shift
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# after the constraints, so that the port loads reach the reduced nets
read_spef $views/$top.spef
set_cmd_units -time ns -capacitance fF

set prefix $out/netlist_${mode}_${tag}_$label
report_checks -path_delay max -group_path_count 5 -digits 4 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 4 > $prefix.hold.rpt
report_parasitic_annotation > $prefix.parasitics.rpt

foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "WORST %s %s %s %s %.6f %s" $mode $tag $label $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# the worst slack of each port group, which the sign-off run's list of one path an
# endpoint can hide behind a worse path from another port
if {$label ne "delivered"} {
    source scripts/readback/groups.tcl
    report_groups "$mode $tag" $prefix.groups.rpt
    exit
}

# clock arrival, early and late, at the reference registers and at every register of
# each clock (the SRAMs left out, as in the sign-off run's mean)
proc arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}
dict for {clock pin} $references {
    puts "REFERENCE $mode $tag signoff $clock $pin [arrival [get_pins $pin]]"
}
set file [open $views/${top}_$mode.sdc]
set delivered {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
    dict set delivered $clock $pin
}
close $file
dict for {clock pin} $delivered {
    puts "REFERENCE $mode $tag delivered $clock $pin [arrival [get_pins $pin]]"
}
foreach clock {clk ring_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lassign [arrival $pin] low high
        lappend early $low
        lappend late $high
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts [format "LATENCY %s %s %s %d %.6f %.6f %.6f" $mode $tag $clock [llength $early] \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    set pin [get_pins [dict get $delivered $clock]]
    puts [format "OFFSET %s %s %s %.6f" $mode $tag $clock [expr {[tcl::mathop::+ {*}[arrival $pin]] / 2 - $mean}]]
}
