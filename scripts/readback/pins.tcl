source flow/settings.tcl
set out $::env(READBACK_OUT)
set top ledger_mlpb

# the pins as the abstract gives them, or as the database holds them
set pins {}
set supplies {}
if {[info exists ::env(PINS_LEF)]} {
    set source lef
    read_lef $tech_lef
    read_lef $::env(PINS_LEF)
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "$::env(PINS_LEF) holds no macro $top"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$term getSigType] in {POWER GROUND}} {
                    dict lappend supplies [$term getName] $shape
                } else {
                    lappend pins [list [$term getName] [string tolower [$term getIoType]] {*}$shape]
                }
            }
        }
    }
    set blockages {}
    foreach box [$master getObstructions] {
        dict lappend blockages [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
} else {
    set source database
    read_db $::env(PINS_ODB)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($units)}]
    set height [expr {[$die dy] / double($units)}]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$term getSigType] in {POWER GROUND}} {
                    dict lappend supplies [$term getName] $shape
                } else {
                    lappend pins [list [$term getName] [string tolower [$term getIoType]] {*}$shape]
                }
            }
        }
    }
}
puts [format "SIZE %s %.3f %.3f" $source $width $height]

# edge of each signal pin, and where along it the pin sits
set edges {}
set off_edge {}
set file [open $out/pins_$source.txt w]
foreach pin [lsort -index 0 -dictionary $pins] {
    lassign $pin name direction layer x0 y0 x1 y1
    set x0 [expr {$x0 / double($units)}]
    set y0 [expr {$y0 / double($units)}]
    set x1 [expr {$x1 / double($units)}]
    set y1 [expr {$y1 / double($units)}]
    if {$y1 == $height} {
        set edge north
        set position [expr {($x0 + $x1) / 2}]
    } elseif {$y0 == 0} {
        set edge south
        set position [expr {($x0 + $x1) / 2}]
    } elseif {$x1 == $width} {
        set edge east
        set position [expr {($y0 + $y1) / 2}]
    } elseif {$x0 == 0} {
        set edge west
        set position [expr {($y0 + $y1) / 2}]
    } else {
        lappend off_edge $name
        continue
    }
    dict incr edges "$edge $layer"
    puts $file [format "%s %s %s %s %.3f" $name $direction $edge $layer $position]
    set bus [regsub {\[\d+\]$} $name {}]
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
    dict lappend groups $bus [list $bit $edge $layer $position $direction]
}
close $file
puts "PINS $source [llength $pins] off_edge [llength $off_edge] [join [lrange $off_edge 0 4]]"
dict for {key count} $edges {
    puts "EDGE $source $key $count"
}
dict for {net shapes} $supplies {
    set layers {}
    foreach shape $shapes {
        dict incr layers [lindex $shape 0]
    }
    puts "SUPPLY $source $net [join $layers]"
}
if {$source eq "lef"} {
    foreach layer [lsort -dictionary [dict keys $blockages]] {
        set covered [expr {[llength [dict get $blockages $layer]] == 1 && [lindex [dict get $blockages $layer] 0] eq [list 0 0 [$master getWidth] [$master getHeight]]}]
        puts "BLOCKAGE $source $layer [llength [dict get $blockages $layer]] [expr {$covered ? "outline" : "partial"}]"
    }
}

# each port group: edge, layer, span from its lowest to its highest bit, and pitch
foreach bus [lsort -dictionary [dict keys $groups]] {
    set members [lsort -integer -index 0 [dict get $groups $bus]]
    set sides [lsort -unique [lmap member $members {lrange $member 1 2}]]
    set positions [lmap member $members {lindex $member 3}]
    set steps {}
    set sorted [lsort -real $positions]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        lappend steps [format %.3f [expr {[lindex $sorted $i] - [lindex $sorted $i-1]}]]
    }
    set pitch [expr {[llength $steps] ? "[tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]" : "- -"}]
    puts [format "GROUP %s %s %s %s %d %.3f %.3f %s" $source $bus [lindex $members 0 4] [join [join $sides] /] \
        [llength $members] [lindex $positions 0] [lindex $positions end] $pitch]
}
