source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
source flow/model_procs.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(DESIGN_TOP)
file mkdir $views

# a timing model takes one corner a session, since with several loaded it takes the
# slow corner's clock to output at the fast one too. The SDC takes all three, so that
# each port budget counts from the register nearest the mean clock arrival at every corner
set tags {slow SS typical TT fast FF}
if {$corner eq "all"} {
    define_corners {*}[dict keys $tags]
    dict for {name tag} $tags {
        foreach lib [concat $lib_ss $macro_libs] {
            read_liberty -corner $name [string map [list _SS_ _${tag}_] $lib]
        }
    }
} else {
    set tag [dict get $tags $corner]
    foreach lib [concat $lib_ss $macro_libs] {
        read_liberty [string map [list _SS_ _${tag}_] $lib]
    }
}
read_db $build/6_final.odb

# the kit's rules hold a single RC model, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$corner eq "typical" && $mode eq "func"} {
    set spef $views/$top.spef
} else {
    set spef $views/$top.$mode.$corner.spef
}
write_spef $spef

# extract_parasitics annotates no corner of the timer, so every session reads the SPEF back
proc read_parasitics {} {
    if {$::corner eq "all"} {
        foreach name [dict keys $::tags] {
            read_spef -corner $name $::spef
        }
    } else {
        read_spef $::spef
    }
}
read_parasitics

# OpenSTA passes no clock edge through a kit clock gate whose SE is held at 1, which
# would leave the gated registers unclocked in shift, so there scan_en stays free while
# the clock arrivals are measured and in the model, where it starts no path
rename set_case_analysis set_case_analysis_kept
proc set_case_analysis {value objects} {
    if {$::mode eq "shift" && [get_full_name $objects] eq "scan_en"} {
        set ::scan_en_case $value
        return
    }
    set_case_analysis_kept $value $objects
}
set ::clock_tree_built 1

if {$corner eq "all"} {
    # the constraints as the block was signed off, drivers and reference pins resolved
    read_sdc constraints/${top}_$mode.sdc
    if {$mode eq "shift"} {
        set_case_analysis_kept $::scan_en_case [get_ports scan_en]
    }
    write_sdc -no_timestamp $views/${top}_$mode.sdc
} else {
    # the port drivers stay out of the model, because the parent times its own drivers
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {
        lappend ::port_drivers $args
    }
    read_sdc constraints/${top}_$mode.sdc
    if {$mode eq "shift"} {
        set_false_path -from [get_ports scan_en]
    }

    # the SDC's port loads reach the reduced nets only when the parasitics are read again
    read_parasitics

    # the model carries the tree's insertion delay and no source latency
    set_clock_latency -source 0 [all_clocks]
    set work $views/${top}_${mode}_$tag.work
    file delete -force $work
    file mkdir $work
    set model $work/written.lib
    write_timing_model -library_name ${top}_${mode}_$tag -cell_name $top $model

    # write_timing_model gives VDD and VSS as signal inputs, so they are made supply pins
    # here, at the corner's voltage, to match the abstract
    set handle [open $model]
    set text [read $handle]
    close $handle
    if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage]} {
        error "no nom_voltage in $model"
    }
    set text [regsub {\n\s*nom_voltage[^\n]*} $text "&\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"]
    foreach {net type} {VDD primary_power VSS primary_ground} {
        set pattern "\n(\\s*)pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
        if {![regsub $pattern $text "\n\\1pg_pin(\"$net\") \{\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1\}" text]} {
            error "no pin $net in $model"
        }
    }
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle

    # write_timing_model leaves out the SDC's derates, and its clock-to-output table serves
    # the early path as well as the late one. The flat slack of every port, with the drivers
    # and derates, goes to flow/model_margins.tcl, which shifts the arcs of the written model
    # to it in a late model and an early one, and then checks both in a parent.
    foreach driver $::port_drivers {
        set_driving_cell_kept {*}$driver
    }
    read_parasitics
    set_operating_conditions -analysis_type on_chip_variation
    write_sdc -no_timestamp $work/constraints.sdc
    set handle [open $work/constraints.sdc]
    set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]]
    close $handle
    set handle [open $work/references.txt w]
    foreach {-> clock pin} [lsort -unique -stride 3 -index 1 $references] {
        set pin [get_pins $pin]
        puts $handle [format "%s %.4f %.4f" $clock \
            [expr {[sta::time_ui_sta [get_property $pin arrival_min_rise]] * 1e12}] \
            [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12}]]
    }
    close $handle
    port_slacks $work/flat.txt

    set margins [list env MODEL_WORK=$work CORNER=$tag MODEL_LIBRARY=${top}_${mode}_$tag \
        MODEL_LATE=$views/${top}_${mode}_$tag.lib MODEL_EARLY=$views/${top}_${mode}_${tag}_min.lib \
        sta -no_init -exit -threads 1 flow/model_margins.tcl]
    puts [exec {*}$margins 2>@1]
    puts [exec {*}[linsert $margins 1 MODEL_CHECK=1] 2>@1]
    file delete -force $work
}

if {$corner ne "typical" || $mode ne "func"} {
    file delete $spef
    exit
}
write_verilog $views/$top.v
file copy -force $build/6_final.gds $views/$top.gds

# the abstract blocks the outline on the signal layers only, because M8 and M9 hold
# nothing but the supply straps, which it already carries as the VDD and VSS pins
write_abstract_lef -bloat_occupied_layers $views/$top.full.lef
set blocked {M1 M2 M3 M4 M5 M6 M7}
set full [open $views/$top.full.lef]
set abstract [open $views/$top.lef w]
set in_obs 0
set keep 1
while {[gets $full line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $blocked}]
    }
    if {$keep} {
        puts $abstract $line
    }
}
close $full
close $abstract
file delete $views/$top.full.lef
