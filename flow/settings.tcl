# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# lvt comes first, so flops, ties and clock buffers are lvt
set vt_list {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set lib_ss {}
foreach vt $vt_list {
    set name [dict get $vt_names $vt]
    lappend lib_ss \
        $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the flow and the RTL
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# the fakeram views are typical only
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# synthesis
set clock_period_ps 1000
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set feedthrough_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
set site asap7sc7p5t
set utilization 0.53
set region_density_limit 0.65
set aspect 2.0
set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set pair_channel 15.0
set strip_gap 48.0
set op_pin_span 80.0
set psum_control_gap 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_offset 2.7
set m8_width 1.0
set m8_spacing 0.4
set m8_pitch 10.8
set m8_offset 2.35
set m9_width 1.6
set m9_spacing 0.4
set m9_pitch 21.6
set sram_m5_pitch 2.16
set sram_m5_offset 1.0

# placement
set place_density 0.60
set place_padding 1

# M1 holds the cell pins and rails, so signals route from M2
set signal_layers M2-M7
set clock_layers M4-M7
