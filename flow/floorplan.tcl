source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_ss $macro_libs] {
    read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

# any warning while reading the constraints is a name that matched nothing
utl::teeStringBegin
read_sdc constraints/ledger_mlpb_func.sdc
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd] warning]} {
    error "constraints: $warning"
}

# core from the synthesized area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_master [[$db findMaster $tap_master] getSite]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set file [open $reports/floorplan.txt w]
puts $file [format "%-24s %10.1f um2" "standard cells" $cell_area]
puts $file [format "%-24s %10.1f um2" "macros" $macro_area]
puts $file [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $file [format "%-24s %10.2f x %.2f um" "die" $die_width $die_height]
puts $file [format "%-24s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $file

source flow/scan_swap.tcl

# macros
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# pin tracks on M4 repeat every 48 nm from the macro's origin, and sites every 54 nm
proc put_macro {inst x y orientation} {
    set x [expr {$::core_margin + round(($x - $::core_margin) / $::site_width) * $::site_width}]
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set west [expr {$core_margin}]
set east [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]
set south [expr {$core_margin}]
set middle [expr {$core_margin + $core_width / 2}]

set down0 [find_macro fakeram_256x128 *u_down_buffer*u_bank0*u_macro]
set down1 [find_macro fakeram_256x128 *u_down_buffer*u_bank1*u_macro]
set gateup0 [find_macro fakeram_256x128 *u_gateup_buffer*u_bank0*u_macro]
set gateup1 [find_macro fakeram_256x128 *u_gateup_buffer*u_bank1*u_macro]
set preact [find_macro fakeram_256x64 *u_preact_buffer*u_macro]
set gradient [find_macro fakeram7_128x64 *u_gradient_sram*u_macro]
set table [find_macro fakeram7_256x32 *u_table_sram*u_macro]

set weight_width [expr {double([[$down0 getMaster] getWidth]) / $dbu}]
set weight_height [expr {double([[$down0 getMaster] getHeight]) / $dbu}]
set preact_width [expr {double([[$preact getMaster] getWidth]) / $dbu}]
set preact_height [expr {double([[$preact getMaster] getHeight]) / $dbu}]
set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
set gradient_height [expr {double([[$gradient getMaster] getHeight]) / $dbu}]

# weight pairs in the north corners, pins toward the center, so the west pair is mirrored
put_macro $down0 $west [expr {$north - $weight_height}] MY
put_macro $down1 [expr {$west + $weight_width + $pair_channel}] [expr {$north - $weight_height}] MY
put_macro $gateup0 [expr {$east - $weight_width}] [expr {$north - $weight_height}] R0
put_macro $gateup1 [expr {$east - 2 * $weight_width - $pair_channel}] [expr {$north - $weight_height}] R0

# pre-activation west of the middle and the table and gradient buffer east of it, pins facing each other
put_macro $preact [expr {$middle - $strip_gap / 2 - $preact_width}] [expr {$north - $preact_height}] MY
put_macro $table [expr {$middle + $strip_gap / 2}] [expr {$north - $table_height}] R0
put_macro $gradient [expr {$middle + $strip_gap / 2}] [expr {$north - $table_height - 2 * $macro_halo - $gradient_height}] R0

# keep-outs; place_macro has already refused any macro outside the core or on another
set halo [expr {round($macro_halo * $dbu)}]
set core_box [$block getCoreArea]
foreach inst [list $down0 $down1 $gateup0 $gateup1 $preact $gradient $table] {
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core_box xMin])}] [expr {max([$box yMin] - $halo, [$core_box yMin])}] \
        [expr {min([$box xMax] + $halo, [$core_box xMax])}] [expr {min([$box yMax] + $halo, [$core_box yMax])}]
}

# taps, with rows cut at the halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, evenly spaced between two points of one edge; place_pin snaps each to a track
proc place_edge_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set top [ord::dbu_to_microns [$die yMax]]
    set right [ord::dbu_to_microns [$die xMax]]
    set step [expr {($to - $from) / max([llength $names] - 1, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        switch $edge {
            north { set location [list $along $top] }
            south { set location [list $along 0] }
            east { set location [list $right $along] }
            west { set location [list 0 $along] }
        }
        if {$edge in {north south}} {
            place_pin -pin_name $name -layer $::pin_layer_vertical -location $location -pin_size {0.024 0.240} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $::pin_layer_horizontal -location $location -pin_size {0.240 0.024} -force_to_die_boundary
        }
        incr index
    }
}

proc bits {name from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# north, the operand port on both sides of the clock and reset
place_edge_pins {clk rst_n} north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins [concat [bits op_data 0 63] op_valid [bits op_stream 0 1]] north \
    [expr {$middle - $op_pin_span / 2}] [expr {$middle - 1.5}]
place_edge_pins [concat op_link_up [bits op_credit 0 3] [bits op_data 64 127]] north \
    [expr {$middle + 1.5}] [expr {$middle + $op_pin_span / 2}]

# south, each lane over its own partial-sum bits, control in the middle
set lanes_west [expr {$west + 2 * $weight_width + $pair_channel + $macro_halo}]
set lanes_east [expr {$east - 2 * $weight_width - $pair_channel - $macro_halo}]
set slice [expr {($lanes_east - $lanes_west - $psum_control_gap) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set start [expr {$lanes_west + $lane * $slice + ($lane >= 2 ? $psum_control_gap : 0)}]
    set names {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend names "psr_rsp_data\[$bit\]" "psw_data\[$bit\]"
    }
    place_edge_pins $names south [expr {$start + 0.5}] [expr {$start + $slice - 0.5}]
}
set control [concat psr_req_valid [bits psr_req_addr 0 15] psr_req_ready psr_rsp_valid psr_rsp_ready \
    psw_valid [bits psw_addr 0 15] psw_ready]
place_edge_pins $control south [expr {$lanes_west + 2 * $slice + 0.5}] [expr {$lanes_west + 2 * $slice + $psum_control_gap - 0.5}]

# east, the register ring under the gate and up weights
set band_top [expr {$north - $weight_height - $macro_halo}]
place_edge_pins [concat [bits ring_in_data 0 63] ring_in_valid ring_clk ring_rst_n ring_out_valid [bits ring_out_data 0 63]] east \
    [expr {$south + 1}] [expr {$band_top - 1}]

# west, scan under the down weights
place_edge_pins [concat scan_en scan_mode [bits scan_in 0 15] [bits scan_out 0 15]] west \
    [expr {$south + 1}] [expr {$band_top - 1}]

write_db $build/2_floorplan.odb
