source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_eco.tcl
source flow/antenna.tcl
set out $::env(FLOW_OUT)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/$from.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# VIOLATIONS ON THE ROUTED DATABASE
source $out/eco_$from.tcl

set setup_before [dict get $slack_before func,slow,setup]
set worst {setup 1.0 hold 1.0}
dict for {check value} $slack_before {
  set kind [lindex [split $check ,] 2]
  if {$value < [dict get $worst $kind]} { dict set worst $kind $value }
}
if {![dict size $violators] && [dict get $worst setup] >= $eco_margin(setup) && [dict get $worst hold] >= $eco_margin(hold)} {
  utl::info FLW 401 "No electrical violations, and setup and hold above their margins: the routed database is passed on unchanged."
  file copy -force $out/$from.odb $out/$to.odb
  exit
}

# NETS TO REPAIR
# Every violating pin is traced to the driver of its net, and each net is repaired once.
set nets {}
foreach pin [dict keys $violators] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend nets $net {*}[dict get $violators $pin]
}

# EXTRACTED PARASITICS
# The route's own extraction, so that sizing sees the routed loads of both corners.
foreach corner {slow fast} { read_spef -corner $corner $out/${from}_$corner.spef }

# INCREMENTAL EDIT
remove_fillers
set_routing_layers -signal $signal_layers_route -clock $signal_layers_route
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# BUFFERS AT THE DRIVERS
# A buffer beside the driver takes the whole routed wire off the weak gate. Where the fanout is over
# the limit, it takes the farther half of the loads instead.
set touched_nets {}
foreach inst [$block getInsts] { set old_cells([$inst getName]) 1 }
foreach {net_name kinds} $nets {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set driver [lindex [get_ports -of_objects $net -filter "direction == input"] 0]
    set origin [[sta::sta_to_db_port $driver] getBBox]
    set x [expr {([$origin xMin] + [$origin xMax]) / 2.0 / $dbu}]
    set y [expr {([$origin yMin] + [$origin yMax]) / 2.0 / $dbu}]
  } else {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
  }
  if {[lsearch -glob $kinds *:fanout] >= 0} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      lappend loads [list [expr {abs($load_x / double($dbu) - $x) + abs($load_y / double($dbu) - $y)}] $pin]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] { lindex $entry 1 }]
    insert_buffer -buffer_cell $eco_buffer -load_pins $far -location [list $x $y] \
      -buffer_name eco_buffer -net_name eco_net
  } else {
    insert_buffer -buffer_cell $eco_buffer -net $net -location [list $x $y] \
      -buffer_name eco_buffer -net_name eco_net
  }
  utl::report "eco: $eco_buffer at [format {%.1f %.1f} $x $y] on $net_name, [lsort -unique $kinds]"
  lappend touched_nets $net_name
}

# SETUP BY SIZING AND PIN SWAPS
# A setup miss left after routing is repaired by sizing and by swapping the inputs of commutative
# gates, so no cell or net is added. IHP has a single drive of nand3, so a ripple carry of them can
# only be sped up by its pin order (run23). Each changed cell is legalized, and every net on it,
# before and after, is rerouted.
set resized_cells {}
set swapped_cells {}
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
  }
  return $nets
}
if {[dict get $worst setup] < $eco_margin(setup)} {
  foreach inst [$block getInsts] {
    set old_master([$inst getName]) [[$inst getMaster] getName]
    set old_nets([$inst getName]) [cell_nets $inst]
  }
  repair_timing -setup -setup_margin $eco_margin(setup) -skip_buffering -skip_buffer_removal -skip_gate_cloning
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old_master($name)]} continue
    set nets [cell_nets $inst]
    if {$old_master($name) ne [[$inst getMaster] getName]} {
      lappend resized_cells $name
    } elseif {$old_nets($name) ne $nets} {
      lappend swapped_cells $name
    } else {
      continue
    }
    foreach {pin net} [concat $old_nets($name) $nets] { lappend touched_nets $net }
  }
  utl::report [format "eco: setup WNS at the slow corner %.3f ns before sizing, %.3f ns estimated after, %d cells resized, %d with swapped pins" \
    $setup_before [sta::worst_slack -corner slow -max] [llength $resized_cells] [llength $swapped_cells]]
}

# HOLD
# Both modes at both corners, on the extracted parasitics. The shift SDC brings the scan paths, and the
# functional one is read again after it.
if {[dict get $worst hold] < $eco_margin(hold)} {
  foreach mode_sdc [list $sdc $shift_sdc] {
    read_sdc $mode_sdc
    repair_timing -hold -hold_margin $eco_margin(hold) -setup_margin $eco_margin(setup)
  }
  read_sdc $sdc
  utl::report [format "eco: hold WNS %.3f ns before repair, %.3f ns estimated after in the functional mode" \
    [dict get $worst hold] [sta::worst_slack -min]]
}

set new_cells {}
foreach inst [$block getInsts] {
  if {[info exists old_cells([$inst getName])]} continue
  lappend new_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend touched_nets [[$iterm getNet] getName] }
  }
}
utl::report "eco: [llength $new_cells] new cells: $new_cells"

# LEGALIZE THE NEW AND RESIZED CELLS ONLY
# Every other placed cell is locked, so detailed placement moves only the new buffers and the
# resized cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells && [$inst getName] ni $resized_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# FILL
filler_placement $filler_cells
check_placement -verbose

# REROUTE
foreach net_name [lsort -unique $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# ANTENNAS
set violations [check_antennas -report_file $out/eco_antenna.rpt]
for {set round 0} {$violations > 0 && $round < $antenna_routed_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $filler_cells
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set violations [check_antennas -report_file $out/eco_antenna.rpt]
}
if {$violations > 0} {
  repair_antennas_by_buffers $out/eco_antenna.rpt $antenna_buffer ${to}_antenna_buffer $out/eco_drc.rpt
  set violations [check_antennas -report_file $out/eco_antenna.rpt]
}
if {$violations > 0} { utl::error FLW 402 "$violations antenna violations remain after the ECO." }
global_connect

write_db $out/$to.odb
