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

# chain 3 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}

write_db $::env(BAD_ODB)
