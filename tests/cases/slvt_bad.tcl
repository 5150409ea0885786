read_db $::env(CHECK_ODB)
set db [ord::get_db]

# every cell that has an SLVT twin swapped to it, far above the 28% limit
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
        set slvt [$db findMaster $twin]
        if {$slvt ne "NULL"} {
            $inst swapMaster $slvt
            incr swapped
        }
    }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
