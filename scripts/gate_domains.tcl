# writes, for each register and macro clock pin of GATE_ODB, the clock gates between it and
# its clock port, nearest first, and the port; the flow compares the list of the placed
# database with the one after the tree, since a clock pin moved across a gate changes what
# its register stores
read_db $::env(GATE_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "gate domains: [$inst getName] drives a clock net and has no input"
}

set lines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master]} continue
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "gate domains: [$inst getName]/$name is unconnected"
        }
        set chain {}
        set steps 0
        while {[set driver [driver_of $net]] ne ""} {
            if {[string match ICG* [[$driver getMaster] getName]]} {
                lappend chain [$driver getName]
            }
            set net [[clock_input $driver] getNet]
            if {$net eq "NULL" || [incr steps] > 200} {
                error "gate domains: the clock of [$inst getName] ends on no port"
            }
        }
        set port [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
        if {$port eq ""} {
            error "gate domains: the clock of [$inst getName] ends on no port"
        }
        lappend lines "[$inst getName]/$name $port $chain"
    }
}
if {[llength $lines] == 0} {
    error "gate domains: no clock pin found in $::env(GATE_ODB)"
}
set out [open $::env(GATE_OUT) w]
puts $out [join [lsort $lines] \n]
close $out
puts "gate domains: [llength $lines] clock pins written to $::env(GATE_OUT)"
