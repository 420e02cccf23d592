source flow/libraries.tcl
source flow/query.tcl
set out $::env(FLOW_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $out/synth.v
link_design $top
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC BUFFERS
# Every buffer that synthesis left goes, and repair_design buffers again after placement. The outline
# counts the cells without them.
remove_buffers

# SCAN ENABLE
# Every scan flop's enable joins scan_en here, so that placement and repair see the real enable net rather
# than a tie net with thousands of loads. The chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    incr scan_flops
}
puts "Scan enable joined on $scan_flops flops"

# OUTLINE
# The core holds the scan netlist's cells and the macros at the starting utilization.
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
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $track_x) * $track_x}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
puts [format "Floorplan: cell area %.0f um2, macro area %.0f um2, core at %.0f%% would be %.2f x %.2f um" \
    $cell_area $macro_area [expr {$utilization * 100}] $core_width $core_height]

# The outline has been fixed since RTL freeze, so later netlists keep it.
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "Floorplan: fixed core %.2f x %.2f um, starting utilization %.4f" $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$core_width < $min_core_width} {
    error [format "core width %.1f um is below %.1f um, where the macro rows no longer fit: the floorplan must be redesigned, the utilization stays" \
        $core_width $min_core_width]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1

# MACROS
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %s %s at (%.3f, %.3f)" [$inst getName] $orient \
        [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

set elevation_master [lindex $macro_masters 0]
set albedo_master [lindex $macro_masters 1]
set elevation_width [expr {double([[[ord::get_db] findMaster $elevation_master] getWidth]) / $dbu}]
set macro_height [expr {double([[[ord::get_db] findMaster $elevation_master] getHeight]) / $dbu}]
set albedo_width [expr {double([[[ord::get_db] findMaster $albedo_master] getWidth]) / $dbu}]

# The albedo column is flush with the east edge. Width beyond the minimum is shared between the E0/E1
# gap and the channel west of the albedo column.
set albedo_x [expr {$core_x1 - $albedo_width}]
set spare [expr {$albedo_x - $albedo_channel - $core_x0 - 2 * $elevation_width - $elevation_gap}]
set east_elevation_x [expr {floor(($core_x0 + $elevation_width + $elevation_gap + $spare / 2) / $track_x) * $track_x}]
set north_y [expr {$core_y1 - $macro_height}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

place_at [find_macro $elevation_master u_elev_bank0] $core_x0 $north_y R0
place_at [find_macro $elevation_master u_elev_bank1] $east_elevation_x $north_y R0
place_at [find_macro $elevation_master u_elev_bank2] $core_x0 $core_y0 MX
place_at [find_macro $elevation_master u_elev_bank3] $east_elevation_x $core_y0 MX
place_at [find_macro $albedo_master u_albedo_bank0] $albedo_x $north_y R0
place_at [find_macro $albedo_master u_albedo_bank1] $albedo_x [expr {$middle_y + $albedo_pair_gap / 2}] MX
place_at [find_macro $albedo_master u_albedo_bank2] $albedo_x [expr {$middle_y - $albedo_pair_gap / 2 - $macro_height}] R0
place_at [find_macro $albedo_master u_albedo_bank3] $albedo_x $core_y0 MX

# Rows stop 10 um short of every macro, which keeps cells out of the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc place_row {names layer edge center pitch} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [expr {$edge in {west east} ? $::track_y : $::track_x}]
    set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    set first [expr {round($first / $grid) * $grid}]
    foreach name $names {
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $first] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $first] }
            south { set location [list $first [expr {double([$die yMin]) / $dbu}]] }
        }
        set size [expr {$edge in {west east} ? {0.8 0.2} : {0.2 0.8}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

# Ingress on the west edge, centred on the core.
set ingress [concat [ports_like {in_data*}] [ports_like in_valid] [ports_like in_last] [ports_like in_ready]]
place_row $ingress $pin_layer_horizontal west $middle_y $pin_pitch_edge

# Pixel bus on the east edge, centred on channel chN between A0 and A1.
set channel_north_center [expr {($north_y + $middle_y + $albedo_pair_gap / 2 + $macro_height) / 2}]
set pixel [concat [ports_like {pix_data*}] [ports_like pix_valid]]
place_row $pixel $pin_layer_horizontal east $channel_north_center $pin_pitch_edge

# Clocks, resets and scan on the south edge, inside the E2/E3 gap.
set south [concat [ports_like {scan_in*}] [ports_like scan_en] [ports_like test_mode] \
    [ports_like fabric_clk] [ports_like fabric_rst_n] [ports_like core_rst_n] [ports_like core_clk] \
    [ports_like {scan_out*}]]
set gap_west [expr {$core_x0 + $elevation_width}]
set gap_east $east_elevation_x
set south_pitch [expr {min($pin_pitch_south, floor(($gap_east - $gap_west) / ([llength $south] + 1) / $track_x) * $track_x)}]
if {$south_pitch < $track_x} { error "the E2/E3 gap is too narrow for [llength $south] pins" }
place_row $south $pin_layer_vertical south [expr {($gap_west + $gap_east) / 2}] $south_pitch

# REPORT AND DATABASE
set report [open $out/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization %.3f\ncore_width_um %.2f\ncore_height_um %.2f" \
    $cell_area $macro_area $utilization $core_width $core_height]
puts $report [format "core %.2f %.2f %.2f %.2f\nelevation_gap_um %.2f\nalbedo_channel_um %.2f" \
    $core_x0 $core_y0 $core_x1 $core_y1 [expr {$east_elevation_x - $core_x0 - $elevation_width}] \
    [expr {$albedo_x - $east_elevation_x - $elevation_width}]]
close $report
write_db $out/floorplan.odb
