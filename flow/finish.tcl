source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set top $::env(DESIGN_TOP)

# fill, in every flavour, since each gap takes the fill of its neighbours' implant
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# stream out
set klayout_template $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_list {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

read_db $build/6_route.odb

# threshold swaps from the ECO stage
set block [ord::get_db_block]
set swaps [open $build/6_eco_swaps.txt]
while {[gets $swaps line] >= 0} {
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO swap names no instance: $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}
close $swaps

# plain fill, since decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_power_grid_$net.rpt
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# KLayout reads the DEF with LEF paths counted from the DEF's folder, or it loses the vias
set lyt $build/klayout.lyt
exec $::env(PYTHON) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $klayout_template \
    --output $lyt --reference-dir $build --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs

# the SRAMs have no layout in the kit, so they stay empty cells with their LEF outline
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top -rd in_def=$build/6_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
