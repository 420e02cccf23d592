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

# SRAM INPUT DIODES
# The SRAM abstracts give each input pin a partial metal area, which OpenROAD's antenna check leaves out,
# so its repair never sees those nets. The kit's antenna deck in its strict form marked six SRAM inputs of
# run9 at Metal2, ratios 201.4 to 223.6 against 200. Every SRAM input that logic drives gets a diode on the
# nearest free site outside the halo, before any net is routed; the placed cells stay where they are.
# Clock pins and tied pins are left out: their nets are short and a tie cell's output is a diode itself.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set dbu [$block getDbUnitsPerMicron]
set sram_diodes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq ""} { utl::error FLW 230 "[$inst getName]/[[$iterm getMTerm] getName] has no driver" }
    if {[[$driver getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    set pin [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master sram_antenna_[llength $sram_diodes]]
    $diode setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend sram_diodes [list $diode $iterm]
  }
}
if {![llength $sram_diodes]} { utl::error FLW 231 "No SRAM input driven by logic" }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_antenna_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
set farthest 0.0
foreach pair $sram_diodes {
  lassign $pair diode iterm
  set pin [$iterm getBBox]
  set box [$diode getBBox]
  set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
  set farthest [expr {max($farthest, ($dx + $dy) / double($dbu))}]
}
utl::info FLW 232 [format "%d diodes beside SRAM inputs, the farthest %.1f um from its pin" \
  [llength $sram_diodes] $farthest]
if {$farthest > $sram_diode_distance} {
  utl::error FLW 233 "An SRAM input diode lies over $sram_diode_distance um from its pin"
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
