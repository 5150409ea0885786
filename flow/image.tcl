set build $::env(FLOW_BUILD)
read_db $build/4_place.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# placed cells with the lanes and units in colour
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set colour 0
foreach pattern {gen_lane*0*u_lane.* gen_lane*1*u_lane.* gen_lane*2*u_lane.* gen_lane*3*u_lane.* u_deriv.* u_ingress.* u_psum.* u_ring.*} {
    select -type Inst -name $pattern -highlight $colour
    incr colour
}
save_image -area $area -width 2400 $build/reports/placement.png

# placement density in 5 um bins
gui::clear_highlights -1
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -area $area -width 2400 $build/reports/placement_density.png
exit
