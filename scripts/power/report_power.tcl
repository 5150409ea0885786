source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set netlist $::env(POWER_NETLIST)
set parasitics $::env(POWER_PARASITICS)

# one corner a session, since with several scenes loaded only the first one's clock
# power matches a session of its own; the SRAM views are typical only, so every corner
# reads the same macro file
set corner $::env(POWER_CORNER)
foreach lib $lib_ss {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}

# extracted wires of the routed design, or wires estimated on the placed database
if {[file extension $parasitics] eq ".odb"} {
    read_db $parasitics
    read_sdc constraints/ledger_mlpb_func.sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement in $parasitics, not extracted"
} else {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design ledger_mlpb
    set ::clock_tree_built 1
    read_sdc constraints/ledger_mlpb_func.sdc
    read_spef $parasitics
    puts "POWER parasitics extracted, from $parasitics"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# pins whose activity comes from the run or from a clock
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
        incr annotated
    }
}
puts [format "POWER annotated %d of %d pins" $annotated $pins]

# groups: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
foreach {name index} {sequential 7 combinational 11 clock 15} {
    puts [format "POWER group %s %.4f" $name [expr {1000.0 * [lindex $groups $index]}]]
}
set leakage [expr {[lindex $groups 6] + [lindex $groups 10] + [lindex $groups 14]}]
puts [format "POWER leakage %.4f" [expr {1000.0 * $leakage}]]
puts [format "POWER standard_cells %.4f" [expr {1000.0 * ($total - $macro - $pad)}]]
puts [format "POWER macros %.4f" [expr {1000.0 * $macro}]]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match fakeram* $master]} {
        puts [format "POWER macro %s %s %.4f" [get_full_name $inst] $master \
            [expr {1000.0 * [lindex [sta::instance_power $inst $scene] 3]}]]
    }
}
puts "POWER corner $corner"
