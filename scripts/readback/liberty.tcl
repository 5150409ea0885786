source flow/settings.tcl
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set mode $::env(MODE)
set tag $::env(CORNER)
set top ledger_mlpb

# the late and early models, and the kit's buffer that drives the ports
read_liberty [string map [list _SS_ _${tag}_] $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
read_liberty -max $views/${top}_${mode}_$tag.lib
read_liberty -min $views/${top}_${mode}_${tag}_min.lib
set cell [get_lib_cells ${top}_${mode}_$tag/$top]

# the early model must have the same arcs as the late one
proc arc_roles {cell} {
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr arcs [string map {" " _} [$arc_set role]]
    }
    return [lsort -stride 2 $arcs]
}
set arcs [arc_roles $cell]
set early_arcs [arc_roles [get_lib_cells ${top}_${mode}_${tag}_min/$top]]
puts "EARLY $mode $tag [expr {$early_arcs eq $arcs ? "same" : "different"}] arcs [join $early_arcs]"

set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    lappend ports [list $direction [$port bus_name] [$port name]]
}
$iterator finish
set names {}
foreach port $ports {
    lassign $port direction bus name
    if {[regexp {\[(\d+):(\d+)\]} $bus -> high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    } else {
        lappend names $name
    }
}
set file [open $out/model_ports_${mode}_$tag.txt w]
puts $file [join [lsort -dictionary $names] \n]
close $file
puts "MODEL $mode $tag ports [llength $names] arcs [join [lmap {role count} $arcs {list $role $count}]]"

# a parent that holds the block alone, its ports wired straight to the block's
set parent $out/parent_${mode}_$tag.v
set file [open $parent w]
puts $file "module readback_parent ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction bus name
    regexp {(\[\d+:\d+\])} $bus -> range
    puts $file "  $direction [expr {$bus eq $name ? "" : "$range "}]$name;"
}
puts $file "  $top u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $parent
link_design readback_parent

# the block's SDC as delivered, with each reference pin replaced by the arrival that the
# sign-off run's reference register of the same clock has at this corner (late for setup,
# early for hold, as OpenSTA takes a reference pin), since the parent has no clock tree of the block
set references {}
foreach line [split [string trim $::env(READBACK_REFERENCES)] \n] {
    lassign $line clock early late
    dict set references $clock [list [expr {$early * 1000}] [expr {$late * 1000}]]
}
proc port_delay {command delay args} {
    set side [expr {"-min" in $args ? "min" : "max"}]
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        set args [lreplace $args $at [expr {$at + 1}]]
        set clock [get_name [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]
        lassign [dict get $::references $clock] early late
        set reference [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $reference : $delay - $reference}]
    }
    ${command}_kept $delay {*}$args
}
foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_kept
    interp alias {} $command {} port_delay $command
}

# the SRAM derates name cells that the parent does not have, and the models carry the
# block's derates, so their own arcs take none
rename set_timing_derate set_timing_derate_kept
proc set_timing_derate {args} {
    if {[llength $args] > 3} return
    set_timing_derate_kept {*}$args
}
proc current_design {args} {}

read_sdc $views/${top}_$mode.sdc
set_timing_derate_kept -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate_kept -cell_delay -late 1.0 [get_cells u_block]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns

# worst slack of each port group, with its paths
source scripts/readback/groups.tcl
report_groups "$mode $tag" $out/liberty_${mode}_$tag.rpt
