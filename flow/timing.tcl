source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set mode $::env(MODE)
set stage $::env(STAGE)
set reports $build/reports
read_db $build/$stage.odb
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty $lib
}

# any warning while reading the constraints is a name that matched nothing
utl::teeStringBegin
read_sdc constraints/ledger_mlpb_$mode.sdc
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd] warning]} {
    error "constraints: $warning"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would
# leave every gated register untimed in shift, so the flow frees scan_en there and times
# it against the clock of each domain it enters
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock ring_clk -max 4000 -add_delay [get_ports scan_en]
    set_input_delay -clock ring_clk -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

set prefix $reports/${stage}_$mode
utl::redirectFileBegin $prefix.check_setup.rpt
set clean [check_setup -verbose]
utl::redirectFileEnd
if {!$clean} {
    error "check_setup in $mode: see $prefix.check_setup.rpt"
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

set file [open $prefix.summary.txt w]
puts $file "$mode mode on [file tail $stage].odb, SS, ideal clocks, placement parasitics"
puts $file [format "%-24s %10.1f ps" "setup worst slack" [worst_slack -max]]
puts $file [format "%-24s %10.1f ps" "setup TNS" [total_negative_slack -max]]
puts $file [format "%-24s %10d" "setup failing endpoints" [sta::endpoint_violation_count max]]
puts $file [format "%-24s %10.1f ps" "hold worst slack" [worst_slack -min]]
puts $file [format "%-24s %10.1f ps" "hold TNS" [total_negative_slack -min]]
puts $file [format "%-24s %10d" "hold failing endpoints" [sta::endpoint_violation_count min]]
close $file
