source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(ECO_BUILD)
set rcx_rules $platform_dir/rcx_patterns.rules

# the ECO's clock stage names a net like the buffer that drives it, and insert_buffer gave some
# tap nets a buffer's name, which a netlist cannot declare twice and a SPEF node reads as a pin
# (STA-1652, the net then loses part of its parasitics); such nets take a suffix here, and the
# parasitics are extracted again under the new names for the repair round's timing
read_db $build/7_5_route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "net ${name}_net exists already"
        }
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco_rename: $renamed nets named like an instance renamed"

# written before extraction, which rewrites the wires
write_db $build/7_5_rename.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_5_rename.spef
