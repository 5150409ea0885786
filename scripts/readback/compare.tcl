lassign $argv out signoff modes corners
set failed 0

proc error_out {message} {
    puts "READBACK ERROR: $message"
    exit 1
}

proc lines {file key} {
    if {![file exists $file]} {
        error_out "no $file"
    }
    set handle [open $file]
    set found [lmap line [split [read $handle] \n] { if {[lindex [split $line " \t"] 0] ne $key} continue; set line }]
    close $handle
    return $found
}

proc only {file key args} {
    set found [lsearch -all -inline -glob [string map {\t " "} [lines $file $key]] [join [concat $key $args *] " "]]
    if {[llength $found] != 1} {
        error_out "[llength $found] '$key $args' lines in $file, not one"
    }
    return [lindex $found 0]
}

proc verdict {pass} {
    if {!$pass} {
        incr ::failed
    }
    expr {$pass ? "PASS" : "FAIL"}
}

proc ps {ns} {
    format %.1f [expr {$ns * 1000}]
}

# worst slack of a mode and corner in the sign-off reports, from the printed paths and
# from the timer's own list, which must agree
proc signoff_worst {mode corner check} {
    set report $::signoff/timing/$mode/$corner/$check.rpt
    set handle [open $report]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $handle]]
    close $handle
    set slacks [lmap {- value} $slacks {set value}]
    if {![llength $slacks]} {
        error_out "no slack in $report"
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set listed [lindex [only $::signoff/timing/$mode/$corner/sta.tsv worst $side] 2]
    if {abs([tcl::mathfunc::min {*}$slacks] - $listed) > 0.00006} {
        error_out "$report gives [tcl::mathfunc::min {*}$slacks] ns, its sta.tsv $listed ns"
    }
    return $listed
}

puts "Read-back of the hand-off views against the sign-off run in $signoff"
puts ""

# layout
set handle [open $signoff/report.json]
set json [read $handle]
close $handle
set handle [open $out/gds.sha256]
set checksum [string trim [read $handle]]
close $handle
if {![regexp {"[^"]*6_final\.gds": "([0-9a-f]{64})"} $json -> judged]} {
    error_out "no GDS checksum among the inputs in $signoff/report.json"
}
puts "Layout"
puts [format "  %-44s %-28s %s" "GDS is the file the sign-off run judged" "SHA-256 [string range $checksum 0 11]" [verdict [expr {$checksum eq $judged}]]]
puts ""

# abstract
set lef $out/pins_lef.log
set database $out/pins_database.log
puts "Abstract"
lassign [only $lef PINS lef] - - pins - off_edge
lassign [only $database PINS database] - - database_pins
puts [format "  %-44s %-28s %s" "signal pins on the outline" "$pins of $database_pins, $off_edge off" [verdict [expr {$pins == $database_pins && $off_edge == 0}]]]
set edges [lmap line [lines $lef EDGE] {lrange $line 2 end}]
set edge_layers [expr {[llength $edges] > 0}]
foreach edge $edges {
    lassign $edge side layer
    if {$layer ne [dict get {north M5 south M5 east M4 west M4} $side]} {
        set edge_layers 0
    }
}
puts [format "  %-44s %-28s %s" "pin layer of each edge" [join [lmap edge $edges {join $edge " "}] ", "] [verdict $edge_layers]]
set groups_lef [lmap line [lines $lef GROUP] {lrange $line 2 end}]
set groups_database [lmap line [lines $database GROUP] {lrange $line 2 end}]
puts [format "  %-44s %-28s %s" "port groups, edge, order and pitch" "[llength $groups_lef] groups equal to the database" [verdict [expr {[llength $groups_lef] && $groups_lef eq $groups_database}]]]
set sides {op_ north psr_ south psw_ south ring_ east scan_ west clk north rst_n north}
set misplaced {}
foreach group $groups_lef {
    lassign $group bus - side
    foreach {prefix expected} $sides {
        if {[string match $prefix* $bus] && ![string match $expected/* $side]} {
            lappend misplaced $bus
        }
    }
}
puts [format "  %-44s %-28s %s" "interface edges (op, clk north; psum south)" "[llength $misplaced] groups elsewhere" [verdict [expr {![llength $misplaced]}]]]
set pin_files [list $out/pins_lef.txt $out/pins_database.txt]
set contents [lmap file $pin_files {set handle [open $file]; set text [read $handle]; close $handle; set text}]
puts [format "  %-44s %-28s %s" "every pin's edge, layer and position" "[llength [split [string trim [lindex $contents 0]] \n]] pins compared" [verdict [expr {[lindex $contents 0] eq [lindex $contents 1]}]]]
set supplies {}
foreach net {VDD VSS} {
    set shapes [lrange [only $lef SUPPLY lef $net] 3 end]
    lappend supplies "$net [join $shapes { }]"
    set database_shapes [lrange [only $database SUPPLY database $net] 3 end]
    set supply_ok [expr {[dict size $shapes] == 2 && [dict size $database_shapes] == 2}]
    foreach layer {M8 M9} {
        if {![dict exists $shapes $layer] || ![dict exists $database_shapes $layer] || [dict get $shapes $layer] != [dict get $database_shapes $layer]} {
            set supply_ok 0
        }
    }
    puts [format "  %-44s %-28s %s" "$net pin shapes on M8 and M9" [join $shapes " "] [verdict $supply_ok]]
}
set blocked [lmap line [lines $lef BLOCKAGE] {lrange $line 2 end}]
set expected [lmap layer {M1 M2 M3 M4 M5 M6 M7} {list $layer 1 outline}]
puts [format "  %-44s %-28s %s" "blockages over the outline on M1 to M7" "[llength $blocked] layers" [verdict [expr {$blocked eq $expected}]]]
puts ""

# netlist, SPEF and SDC against the sign-off reports
puts "Netlist, SPEF and SDC, worst slack in ns (sign-off, read-back with the sign-off run's"
puts "reference registers, read-back with the SDC as delivered)"
puts [format "  %-6s %-4s %-6s %10s %10s %8s %10s %8s %8s %s" mode corner check sign-off "own refs" "diff ps" delivered "diff ps" "bound" ""]
set flat_rows {}
foreach mode $modes {
    foreach corner $corners {
        set log $out/netlist_${mode}_${corner}_delivered.log
        set own_log $out/netlist_${mode}_${corner}_signoff_references.log
        set bound 0
        foreach clock {clk ring_clk} {
            lassign [lrange [only $log REFERENCE $mode $corner signoff $clock] 6 7] early late
            lassign [lrange [only $log REFERENCE $mode $corner delivered $clock] 6 7] delivered_early delivered_late
            set bound [expr {max($bound, abs($early - $delivered_early), abs($late - $delivered_late))}]
        }
        foreach check {setup hold} {
            set reference [signoff_worst $mode $corner $check]
            set own [lindex [only $own_log WORST $mode $corner signoff_references $check] 5]
            set delivered [lindex [only $log WORST $mode $corner delivered $check] 5]
            set own_diff [expr {$own - $reference}]
            set delivered_diff [expr {$delivered - $reference}]
            set pass [expr {abs($own_diff) <= 0.0005 && abs($delivered_diff) <= $bound + 0.0005}]
            puts [format "  %-6s %-4s %-6s %10.6f %10.6f %8s %10.6f %8s %8s %s" $mode $corner $check $reference $own [ps $own_diff] $delivered [ps $delivered_diff] [ps $bound] [verdict $pass]]
            lappend flat_rows [list $mode $corner $check $reference $own $delivered [ps $bound]]
        }
    }
}
puts "  bound: the largest early or late arrival difference between the delivered SDC's reference"
puts "  register and the sign-off run's, which moves every port budget by at most that much"
foreach mode $modes {
    set offsets {}
    foreach corner $corners {
        foreach clock {clk ring_clk} {
            lappend offsets "$clock $corner [ps [lindex [only $out/netlist_${mode}_${corner}_delivered.log OFFSET $mode $corner $clock] 4]]"
        }
    }
    puts "  $mode: the delivered reference registers sit off the mean arrival by (ps) [join $offsets {, }]"
}
puts ""

# the sign-off run's listed path at each endpoint, {side endpoint} -> {slack startpoint}
proc listed_paths {mode corner} {
    set key listed_${mode}_$corner
    if {![info exists ::$key]} {
        set ::$key {}
        foreach line [lines $::signoff/timing/$mode/$corner/sta.tsv slack] {
            lassign [split $line \t] - side - - slack endpoint startpoint
            set path [list $side $endpoint]
            if {![dict exists [set ::$key] $path] || $slack < [lindex [dict get [set ::$key] $path] 0]} {
                dict set ::$key $path [list $slack $startpoint]
            }
        }
    }
    return [set ::$key]
}

# Liberty models in a parent, port group by port group, against the flat timing of the
# netlist with the sign-off run's reference registers. The flat figure of a group must be
# the sign-off run's at its worst endpoint, unless the run lists a worse path there from
# another start, which hides the group's path (ring_rst_n in shift).
source scripts/readback/groups.tcl
puts "Liberty models, worst slack in ns of each port group, with the parent's input and output"
puts "delays counted from the sign-off run's reference arrivals, against the flat netlist with the"
puts "sign-off run's reference registers (pass: model at most 0.1 ps above and 5 ps below)"
set model_rows {}
set group_rows {}
foreach mode $modes {
    foreach corner $corners {
        set log $out/liberty_${mode}_$corner.log
        set flat_log $out/netlist_${mode}_${corner}_signoff_references.log
        set handle [open $out/model_ports_${mode}_$corner.txt]
        set model_ports [split [string trim [read $handle]] \n]
        close $handle
        set abstract_ports [lsort -dictionary [lmap line [split [string trim [lindex $contents 0]] \n] {lindex [split $line] 0}]]
        puts [format "  %s %s: %s, %s" $mode $corner [lrange [only $log MODEL $mode $corner] 3 end] \
            "ports equal to the abstract's signal pins [verdict [expr {$model_ports eq $abstract_ports}]]"]
        set early [only $log EARLY $mode $corner]
        puts [format "  %s %s: early model %s %s" $mode $corner [lrange $early 3 end] [verdict [expr {[lindex $early 3] eq "same"}]]]
        set listed [listed_paths $mode $corner]
        set worst_diff {}
        dict for {group patterns} $port_groups {
            foreach check {setup hold} {
                set side [expr {$check eq "setup" ? "max" : "min"}]
                set model [lindex [only $log GROUP $mode $corner $group $check] 5]
                lassign [lrange [only $flat_log GROUP $mode $corner $group $check] 5 7] flat start end
                if {$model eq "none" || $flat eq "none"} {
                    puts [format "    %-14s %-6s model %-10s flat %-10s %s" $group $check $model $flat [verdict [expr {$model eq "none" && $flat eq "none"}]]]
                    continue
                }
                set pass 1
                if {![dict exists $listed [list $side $end]]} {
                    set note "$end not listed by the sign-off run"
                    set pass 0
                } else {
                    lassign [dict get $listed [list $side $end]] listed_slack listed_start
                    if {$listed_start eq $start} {
                        set note "sign-off [format %.6f $listed_slack]"
                        set pass [expr {abs($flat - $listed_slack) <= 0.0005}]
                    } else {
                        set note "sign-off lists [format %.6f $listed_slack] from $listed_start"
                        set pass [expr {$listed_slack <= $flat + 0.0005}]
                    }
                }
                set diff [expr {$model - $flat}]
                set pass [expr {$pass && $diff <= 0.0001 && $diff >= -0.005}]
                puts [format "    %-14s %-6s model %10.6f flat %10.6f diff %7s ps %s (%s)" $group $check $model $flat [ps $diff] [verdict $pass] $note]
                lappend group_rows [list $mode $corner $group $check [ps $flat] [ps $model] [ps $diff]]
                if {$worst_diff eq "" || abs($diff) > abs($worst_diff)} {
                    set worst_diff $diff
                    set worst_group "$group $check"
                }
            }
        }
        lappend model_rows [list $mode $corner [ps $worst_diff] $worst_group]
    }
}
puts ""

# clock insertion delay at the registers, early to late
puts "Clock insertion delay in ns at the registers, SRAMs left out (read-back with the delivered SDC)"
puts [format "  %-6s %-4s %-9s %6s %9s %9s %9s %9s %9s %s" mode corner clock pins earliest mean latest spread sign-off ""]
set latency_rows {}
foreach mode $modes {
    foreach corner $corners {
        foreach clock {clk ring_clk} {
            lassign [only $out/netlist_${mode}_${corner}_delivered.log LATENCY $mode $corner $clock] - - - - count earliest mean latest
            if {![regexp "\"clock_arrival_${clock}_${mode}_${corner}_ns\": (\[-0-9.eE\]+)" $json -> reference]} {
                error_out "no clock_arrival_${clock}_${mode}_${corner}_ns in $signoff/report.json"
            }
            puts [format "  %-6s %-4s %-9s %6d %9.4f %9.4f %9.4f %9.4f %9.4f %s" $mode $corner $clock $count $earliest $mean $latest \
                [expr {$latest - $earliest}] $reference [verdict [expr {abs($mean - $reference) <= 0.0005}]]]
            lappend latency_rows [list $mode $corner $clock $count $earliest $mean $latest]
        }
    }
}
puts ""

# tables for the documents
proc table {handle title header rows} {
    puts $handle ".. list-table:: $title"
    puts $handle "   :header-rows: 1"
    puts $handle ""
    foreach row [concat [list $header] $rows] {
        puts $handle "   * - [join $row "\n     - "]"
    }
    puts $handle ""
}
set handle [open $out/tables.rst w]
puts $handle ".. generated by scripts/readback.sh"
puts $handle ""
table $handle "Worst slack (ns)" {Mode Corner Check Sign-off "Own references" Delivered Bound} $flat_rows
table $handle "Liberty models" {Mode Corner "Largest difference (ps)" "Port group"} $model_rows
table $handle "Liberty models by port group (ps)" {Mode Corner Ports Check Sign-off Model Difference} $group_rows
set clock_rows {}
foreach row $latency_rows {
    lassign $row mode corner clock count earliest mean latest
    if {$mode ne [lindex $modes 0]} continue
    lappend clock_rows [list $clock $corner $count {*}[lmap value [list $earliest $mean $latest [expr {$latest - $earliest}]] {format %.3f $value}]]
}
table $handle "Clock insertion delay (ns)" {Clock Corner Registers Earliest Mean Latest Spread} $clock_rows
set pin_rows {}
foreach group $groups_database {
    lassign $group bus direction side count first last step_min step_max
    lassign [split $side /] edge layer
    if {$count == 1} {
        lappend pin_rows [list $bus $direction $edge $layer $count $first ""]
        continue
    }
    set pitch [expr {$step_min == $step_max ? $step_min : "$step_min to $step_max"}]
    lappend pin_rows [list $bus $direction $edge $layer $count "$first to $last" $pitch]
}
table $handle "Pin map" {Port Direction Edge Layer Pins "Position (um)" "Pitch (um)"} $pin_rows
close $handle

if {$failed} {
    puts "READBACK DIFFERS: $failed comparisons fail"
    exit 2
}
puts "READBACK PASS"
