yosys -import
source flow/settings.tcl

set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# cells and macros as black boxes
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# design from design.json
# every memory is a macro, so unpacked arrays stay registers
set slang_args [list --top $top --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach dir $::env(DESIGN_INCLUDES) {
    lappend slang_args -I $dir
}
foreach define $::env(DESIGN_DEFINES) {
    lappend slang_args -D $define
}
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# no kit flop holds an initial value
setattr -unset init

# lanes and the top's units keep their boundaries until mapped, because a flat
# netlist merges the lanes' equal broadcast and enable registers into one
set kept {}
foreach module [tee -q -s result.string select -list-mod *] {
    if {[regexp "\\\$$top\\.(u_\[^.\]+|gen_lane\\\[\[0-9\]+\\\]\\.u_lane)\$" $module]} {
        rtlil::set_attr -mod -uint $module keep_hierarchy 1
        lappend kept $module
    }
}
puts "kept [llength $kept] modules apart"

# synchronizer instances, whose first stage no scan chain may end on
set file [open $build/synchronizers.txt w]
foreach module [tee -q -s result.string select -list-mod ledger_sync*] {
    if {[regexp "^ledger_sync\\\$$top\\.(.+)\$" $module -> path]} {
        puts $file $path
    }
}
close $file

# generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops named after their outputs
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*

# mapping
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach lib [concat $lib_ss $macro_libs] {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feedthrough_buffer

# cells by module, then flat
tee -q -o $reports/synth_modules.txt stat {*}$liberty_args
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $reports/synth_flat.txt stat {*}$liberty_args
tee -q -o $reports/synth_check.txt check -mapped -assert

# summary, with the planned cell count against buffers and ties aside
set count [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set file [open $reports/synth_flat.txt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> number cell]} continue
    if {$cell in $macro_masters} {
        dict incr count macros $number
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} continue
    dict incr count cells $number
    dict incr count $vt $number
    switch -glob $cell {
        BUF* { dict incr count buffers $number }
        TIE* { dict incr count ties $number }
        DFF* - SDF* { dict incr count flops $number }
        ICG* { dict incr count clock_gates $number }
    }
}
close $file
set cells [dict get $count cells]
set file [open $reports/synth_summary.txt w]
puts $file [format "%-28s %8d" "standard cells" $cells]
puts $file [format "%-28s %8d" "buffers and ties aside" [expr {$cells - [dict get $count buffers] - [dict get $count ties]}]]
foreach key {buffers ties flops clock_gates macros} {
    puts $file [format "%-28s %8d" [string map {_ " "} $key] [dict get $count $key]]
}
foreach vt $vt_list {
    puts $file [format "%-28s %8d %6.1f%%" "[dict get $vt_names $vt] cells" [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}]]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
