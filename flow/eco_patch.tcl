source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set release $::env(FLOW_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
set work $build/eco_patch
file mkdir $reports $work

# ECO_START may name an earlier release database while the final one is being built
if {[info exists ::env(ECO_START)]} {
    set start $::env(ECO_START)
} else {
    set start $release/6_final.odb
}
# ECO_PATCH_WRONG=1 moves one cone input onto another register's output and writes no database;
# that run ends well only if the logic check fails
set wrong [expr {[info exists ::env(ECO_PATCH_WRONG)] && $::env(ECO_PATCH_WRONG)}]
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ ""} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# named nets with the cell that drives them through buffers, for the plan's boundaries
set file [open $work/database_nets.txt w]
foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {[regexp {^(_[0-9]+_|net[0-9]+)$} $name]} continue
    set root $net
    set driver [driver_of $root]
    set steps 0
    while {$driver ne "" && [is_buffer [$driver getInst]] && $steps < 64} {
        set root [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $root]
        incr steps
    }
    if {$driver ne ""} {
        puts $file "$name [plain [[$driver getInst] getName]] [[$driver getMTerm] getName]"
    }
}
close $file

exec python3 flow/eco_patch.py plan --release $release/1_synth.v --patched $build/1_synth.v \
    --database-nets $work/database_nets.txt --work $work >@ stdout 2>@ stderr
file copy -force $work/points.txt $reports/eco_patch_points.txt

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "patch: no instance $name in the database"
    }
    return $inst
}

# the database net for a boundary or a new net of the plan
proc resolve {words} {
    global block
    lassign $words type name pin
    switch $type {
        new {
            set net [$block findNet [escaped $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [escaped $name]]
            }
        }
        port {
            # the port buffer's output, which the port's logic uses
            set net [[$block findBTerm $name] getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        root {
            set net [[$block findBTerm $name] getNet]
        }
        qn {
            set net [[[find_inst $name] findITerm QN] getNet]
        }
        gclk {
            set net [[[find_inst $name] findITerm GCLK] getNet]
        }
        macro {
            set net [[[find_inst $name] findITerm $pin] getNet]
        }
        net {
            set net [$block findNet [escaped $name]]
        }
        default {
            error "patch: unknown reference $words"
        }
    }
    if {$net eq "NULL"} {
        error "patch: no database net for $words"
    }
    return $net
}

# apply the plan
set added {}
set touched {}
set wrong_pin ""
set file [open $work/plan.txt]
foreach line [split [string trim [read $file]] \n] {
    set words [split $line " "]
    set name [lindex $words 1]
    switch [lindex $words 0] {
        cell {
            set master [$db findMaster [lindex $words 2]]
            if {$master eq "NULL"} {
                error "patch: no master [lindex $words 2]"
            }
            odb::dbInst_create $block $master [escaped $name]
            lappend added [list $name [lindex $words 2]]
        }
        pin {
            set iterm [[find_inst $name] findITerm [lindex $words 2]]
            set net [resolve [lrange $words 3 end]]
            $iterm connect $net

            # the wrong patch: one cone input on the output of another register
            if {$wrong && $wrong_pin eq "" && [lindex $words 3] eq "qn"} {
                set wrong_pin [list $iterm $net]
            } elseif {$wrong && [llength $wrong_pin] == 2 && [lindex $words 3] eq "qn" && $net ne [lindex $wrong_pin 1]} {
                lassign $wrong_pin wrong_iterm wrong_net
                $wrong_iterm disconnect
                $wrong_iterm connect $net
                puts "patch: wrong on purpose, [plain [[$wrong_iterm getInst] getName]]/[[$wrong_iterm getMTerm] getName] moved from [plain [$wrong_net getName]] to [plain [$net getName]]"
                lappend wrong_pin done
            }
        }
        reconnect {
            set iterm [[find_inst $name] findITerm [lindex $words 2]]
            set old [$iterm getNet]
            $iterm disconnect
            if {$old ne "NULL"} {
                lappend touched [$old getName]
            }
            $iterm connect [resolve [lrange $words 3 end]]
        }
        output {
            set driver [driver_of [[$block findBTerm $name] getNet]]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                error "patch: output $name has no port buffer"
            }
            set iterm [[$driver getInst] findITerm A]
            lappend touched [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [resolve [lrange $words 2 end]]
        }
    }
}
close $file

# cells left without a load, repeatedly, from the nets that lost one
set removed {}
set kept {}
while {[llength $touched]} {
    set net [$block findNet [lindex $touched 0]]
    set touched [lrange $touched 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [loads_of $net]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set outputs {}
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
            if {[llength [[$iterm getNet] getBTerms]] || [llength [loads_of [$iterm getNet]]]} {
                set loaded 1
            }
        } else {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$loaded} continue
    if {[string match {DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master] || [[$inst getMaster] isBlock]} {
        lappend kept [list [plain [$inst getName]] $master]
        continue
    }
    lappend removed [list [plain [$inst getName]] $master]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    lappend touched {*}$inputs
}
foreach entry $kept {
    puts "patch: [lindex $entry 0] ([lindex $entry 1]) is left without a load and kept, since it is a register"
}

# logic check against the patched synthesized netlist before anything is written
set label [expr {$wrong ? "wrong" : "check"}]
write_verilog $work/7_1_patch_$label.v
set verdict [catch {exec python3 flow/eco_patch.py check --netlist $work/7_1_patch_$label.v \
    --patched $build/1_synth.v --work $work --label $label >@ stdout 2>@ stderr}]
if {$wrong} {
    if {!$verdict} {
        error "patch: the logic check passed a wrong patch"
    }
    puts "patch: the logic check caught the wrong patch"
    exit 0
}
if {$verdict} {
    error "patch: the logic check failed, nothing written"
}

# list of added and removed cells
set registers 0
set gates 0
foreach entry $added {
    switch -glob [lindex $entry 1] {
        DFF* { incr registers }
        ICG* { incr gates }
    }
}
set file [open $reports/eco_patch_cells.txt w]
foreach entry $added {
    puts $file "added [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $removed {
    puts $file "removed [lindex $entry 0] [lindex $entry 1] left without a load after the patch"
}
set summary "cells added [llength $added] ($registers flip-flops, $gates clock gates, [expr {[llength $added] - $registers - $gates}] logic), cells removed [llength $removed]"
puts $file $summary
close $file
puts "patch: $summary"

write_db $build/7_1_patch.odb
