read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_limit_pct 28.0

proc area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# standard cells by flavour; fill and decap (class CORE SPACER) and taps are not counted
set count [dict create L 0 R 0 SL 0]
set skipped [dict create taps 0 spacers 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unread {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        dict incr skipped taps
        set tap_area [expr {$tap_area + [area [$inst getBBox]]}]
        continue
    }
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        dict incr skipped spacers
        continue
    }
    if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unread "$name ($type)"
        continue
    }
    dict incr count $vt
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
}
if {[llength $unread] > 0} {
    puts "SLVT FAIL: [llength $unread] instances of no known flavour, first [lindex $unread 0]"
    exit 1
}

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$cells == 0} {
    puts "SLVT FAIL: no standard cells in $::env(CHECK_ODB)"
    exit 1
}
set core_area [area [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set share [expr {100.0 * [dict get $count SL] / $cells}]

puts [format "cells counted %d: LVT %d, RVT %d, SLVT %d (taps %d and fill or decap %d left out)" \
    $cells [dict get $count L] [dict get $count R] [dict get $count SL] [dict get $skipped taps] \
    [dict get $skipped spacers]]
puts [format "utilization %.1f%%: cells %.0f, taps %.0f and macros %.0f um2 over a core of %.0f um2" \
    $utilization $cell_area $tap_area $macro_area $core_area]
if {$share <= $slvt_limit_pct} {
    puts [format "SLVT PASS: %.2f%% of cells, limit %.0f%%" $share $slvt_limit_pct]
} else {
    puts [format "SLVT FAIL: %.2f%% of cells, limit %.0f%%" $share $slvt_limit_pct]
    exit 1
}
