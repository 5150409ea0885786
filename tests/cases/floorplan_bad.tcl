read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the second down-weight macro turned to face the west edge
foreach inst [$block getInsts] {
    if {[string match *u_down_buffer*u_bank1*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# an operand pin moved to the south edge
set pin [lindex [[$block findBTerm {op_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# chain 3 cut after its first flop, past any buffers that the clock tree and hold repair put on it
proc chain_load {net} {
    set buffer ""
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $iterm
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffer $iterm
        }
    }
    if {$buffer eq ""} {
        error "scan chain 3 ends at net [$net getName]"
    }
    return $buffer
}

set load [chain_load [[$block findBTerm {scan_in[3]}] getNet]]
while {[[$load getMTerm] getName] ne "SI"} {
    set load [chain_load [[[$load getInst] findITerm Y] getNet]]
}
[chain_load [[[$load getInst] findITerm QN] getNet]] disconnect

# the core 10 um shorter at the south, as if sized for a smaller netlist
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set short_core [odb::Rect]
$short_core init [$core xMin] [expr {[$core yMin] + 10 * $dbu}] [$core xMax] [$core yMax]
$block setCoreArea $short_core

# 5,000 logic cells piled into the south-east corner of the east band
set x [expr {[$core xMax] - 10 * $dbu}]
set y [expr {[$core yMin] + 20 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 5000} break
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        $inst setLocation $x $y
        incr moved
    }
}

write_db $::env(BAD_ODB)
