source flow/settings.tcl
source flow/settings_backend.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]

proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    utl::report [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# TRACKS
# The platform's tracks miss the cells' pin grid, which tripled routing time. Metal1 to Metal5 get
# tracks on the 0.48 um site pitch across and the 0.42 um grid of the rows.
foreach grid [$block getTrackGrids] {
  if {[regexp {^Metal[1-5]$} [[$grid getTechLayer] getName]]} { odb::dbTrackGrid_destroy $grid }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}

# GLOBAL ROUTING
set_routing_layers -signal $signal_layers_route -clock $signal_layers_route
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack global_route

# REPAIR AT GLOBAL ROUTING
# Repairs run on global-route parasitics. Only the legalization after them is inside an incremental
# bracket, which then reroutes the nets that moved. repair_design is left to the tree stage because it
# did not finish on global-route parasitics, and setup repair does not buffer, which strung long buffer
# chains on side paths.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack repaired

# ANTENNAS
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

# FILL
# Fill goes in ahead of detailed routing, which then routes around it cleanly.
filler_placement $filler_cells
check_placement -verbose

write_db $out/groute.odb
