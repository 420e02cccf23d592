source flow/settings.tcl
source flow/settings_backend.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/route.odb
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

# Sign-off scales the extracted capacitance by the C_UNIT line of each corner's SPEF, so the same
# nominal extraction is read here with the same scale.
proc extract_corners {stage} {
  global out rcx_rules eco_cap_scale
  # Each SRAM tie cell and its net share a name, so the reader takes the net's inner nodes for pins of
  # the cell. Only the tie nets lose their parasitics, and they carry no timing.
  suppress_message STA 1652
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/eco_$stage.spef
  set file [open $out/eco_$stage.spef]
  set text [read $file]
  close $file
  foreach corner {slow fast} {
    set file [open $out/eco_${stage}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $eco_cap_scale($corner) PF"]
    close $file
    read_spef -corner $corner $out/eco_${stage}_$corner.spef
  }
}

# Slew, capacitance and fanout violators of both modes, with the slew limit tightened by the margin.
# Antenna diodes are left out of the fanout. Returns a dict of violating pin to kind.
proc electrical_violators {stage} {
  global out eco_modes eco_slew_limit eco_slew_margin antenna_diode
  set_max_transition [expr {$eco_slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
  set violators {}
  foreach {mode value} $eco_modes {
    set_case_analysis $value [get_ports {scan_en test_mode}]
    set report $out/eco_${stage}_$mode.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set file [open $report]
    set kind {}
    foreach line [split [read $file] \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
      if {$kind eq "fanout"} {
        set net [get_nets -of_objects [get_pins $name]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set loads [lsearch -all -inline -not [lmap pin $loads { get_property [get_cells -of_objects $pin] ref_name }] $antenna_diode]
        if {[llength $loads] <= $::eco_fanout_limit} continue
      }
      dict lappend violators $name $mode:$kind
    }
    close $file
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $violators
}

proc report_stage {stage violators} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  foreach kinds [dict values $violators] {
    foreach kind [lsort -unique [lmap entry $kinds { lindex [split $entry :] 1 }]] { dict incr counts $kind }
  }
  utl::report [format "%s: violating pins slew %d capacitance %d fanout %d" $stage \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  set slack {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    utl::report [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
      $setup [sta::total_negative_slack -corner $corner -max] $hold [sta::total_negative_slack -corner $corner -min]]
    lappend slack $corner,setup $setup $corner,hold $hold
  }
  return $slack
}

# VIOLATIONS ON THE ROUTED DATABASE
extract_corners route
set violators [electrical_violators route]
set slack_before [report_stage route $violators]
foreach {pin kinds} $violators { utl::report "  $pin [lsort -unique $kinds]" }

if {![dict size $violators]} {
  utl::info FLW 401 "No electrical violations, the routed database is passed on unchanged."
  file copy -force $out/route.odb $out/eco.odb
  exit
}

# NETS TO REPAIR
# Every violating pin is traced to the driver of its net, and each net is repaired once.
set nets {}
foreach pin [dict keys $violators] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend nets $net {*}[dict get $violators $pin]
}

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

set new_cells {}
foreach inst [$block getInsts] {
  if {[info exists old_cells([$inst getName])]} continue
  lappend new_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend touched_nets [[$iterm getNet] getName] }
  }
}
utl::report "eco: [llength $new_cells] new cells: $new_cells"

# LEGALIZE THE NEW CELLS ONLY
# Every other placed cell is locked, so detailed placement moves only the new buffers.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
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
# On a routed database the detailed router stops with DRT-1010 at the existing wires into the SRAM pins
# and the block's pins, which lie off the track grid, so every net of such a pin is routed again as well.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched_nets [$net getName] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched_nets [$net getName] }
  }
}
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
utl::info FLW 402 "Antenna violations after the ECO: $violations"
global_connect

# RESULT
# The database is written ahead of extraction, which drops the router's patches.
write_db $out/eco_unchecked.odb
extract_corners eco
set remaining [electrical_violators eco]
set slack_after [report_stage eco $remaining]
foreach {pin kinds} $remaining { utl::report "  $pin [lsort -unique $kinds]" }

set failed 0
if {$violations > 0} { set failed 1 }
if {[dict size $remaining]} { set failed 1 }
foreach {check before} $slack_before {
  set after [dict get $slack_after $check]
  if {$after < $before - $eco_slack_tolerance} {
    utl::warn FLW 403 [format "%s slack went from %.3f to %.3f ns" $check $before $after]
    set failed 1
  }
}
if {$failed} { utl::error FLW 404 "The ECO left violations or lost slack, see above." }
file rename -force $out/eco_unchecked.odb $out/eco.odb
