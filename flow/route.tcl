source flow/settings.tcl
source flow/settings_backend.tcl
source flow/antenna.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/groute.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script

# DETAILED ROUTING
set_routing_layers -signal $signal_layers_route -clock $signal_layers_route
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# Further antenna rounds, only where the routed wires still break the rule. On routed wires each
# round repairs once and routes again.
set violations [check_antennas -report_file $out/route_antenna.rpt]
for {set round 0} {$violations > 0 && $round < $antenna_routed_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $filler_cells
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set violations [check_antennas -report_file $out/route_antenna.rpt]
}
if {$violations > 0} {
  repair_antennas_by_buffers $out/route_antenna.rpt $antenna_buffer route_antenna_buffer $out/route_drc.rpt
  set violations [check_antennas -report_file $out/route_antenna.rpt]
}
utl::info FLW 302 "Antenna violations after routing: $violations"

write_db $out/route.odb
