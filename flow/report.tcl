source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set mode $::env(MODE)
set stage $::env(STAGE)
set reports $build/reports
set rcx_rules $platform_dir/rcx_patterns.rules

# the three sign-off corners; the SRAM views are typical only
suppress_message STA 1140
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach lib [concat $lib_ss $macro_libs] {
        read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
    }
}
read_db $build/$stage.odb

# extracted wires once routed, the global routes after global routing, else placement
source $platform_dir/setRC.tcl
if {[string match 6_final* $stage] || [string match 6_route* $stage]} {
    set parasitics extracted
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    # the extraction reaches the timer only through a SPEF
    write_spef $reports/${stage}_$mode.spef
    foreach corner {slow typical fast} {
        read_spef -corner $corner $reports/${stage}_$mode.spef
    }
} elseif {[grt::have_routes]} {
    set parasitics "global routes"
} else {
    set parasitics placement
    set_wire_rc -clock -layer M5
}

# the input budgets take their reference register, the one nearest the clk mean, when the
# SDC is read, so the wires are estimated first; read before them, the global-route report
# showed input hold misses of up to 26 ps that the repair session, reading the SDC after
# its estimate, did not have
if {$parasitics eq "global routes"} {
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/ledger_mlpb_$mode.sdc
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave
# the gated registers untimed in shift, so scan_en is freed there and, being constant in
# the mode, starts no path
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
# a port load set after the parasitics is timed wrongly until they are read again
if {$parasitics eq "global routes"} {
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $reports/${stage}_$mode.spef
    }
}

set prefix $reports/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_clock_skew -setup > $prefix.skew.rpt

# registers at the ports, against the mean clock arrival of their clock; the resets
# have a bound of their own and scan_en is constant in both modes
set port_registers {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}} {
        lappend inputs $port
    }
}
set outputs [get_ports -filter "direction == output"]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

set file [open $prefix.summary.txt w]
puts $file "$mode mode on $stage.odb, propagated clocks, $parasitics parasitics"
puts $file [format "%-10s %10s %12s %10s %12s" corner "setup ps" "TNS ps" "hold ps" "TNS ps"]
foreach corner {slow typical fast} {
    puts $file [format "%-10s %10.1f %12.1f %10.1f %12.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $file [format "failing endpoints, all corners: %d setup, %d hold" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts $file ""
puts $file [format "%-10s %-10s %10s %10s %10s %12s %8s" clock corner "mean ps" "min ps" "max ps" "port off ps" ports]
dict for {clock pins} $latencies {
    foreach corner {slow typical fast} {
        set times {}
        set port_times {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [expr {1e12 * [dict get $corners $corner]}]
            lappend times $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend port_times [list $time [get_full_name [$pin instance]]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set off 0.0
        set worst_port ""
        foreach entry $port_times {
            lassign $entry time name
            if {abs($time - $mean) > $off} {
                set off [expr {abs($time - $mean)}]
                set worst_port $name
            }
        }
        puts $file [format "%-10s %-10s %10.1f %10.1f %10.1f %12.1f %8d  %s" $clock $corner $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $off [llength $port_times] $worst_port]
    }
}

# clock pin slew of the registers at the typical corner
set typical [list [sta::find_scene typical]]
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([sta::Vertex_slew_scenes_string $vertex rise $typical max 0 3], [sta::Vertex_slew_scenes_string $vertex fall $typical max 0 3])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $file ""
puts $file [format "clock pin slew at the typical corner, worst %.1f ps at %s" $worst_slew $worst_pin]
close $file

# cells, area and flavours; taps, fill and macros aside
set block [ord::get_db_block]
set count [dict create cells 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    dict incr count cells
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
    dict incr count $vt
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells [dict get $count cells]
set file [open $prefix.summary.txt a]
puts $file ""
puts $file [format "%-24s %10d" "standard cells" $cells]
puts $file [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $file [format "%-24s %10.1f %%" "utilization" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach vt $vt_list {
    puts $file [format "%-24s %10d %6.1f%%" "[dict get $vt_names $vt] cells" [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}]]
}
close $file
