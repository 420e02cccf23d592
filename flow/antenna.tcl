# ANTENNA BUFFERS
# Sourced by flow/route.tcl and flow/eco.tcl, for the violations that their diode rounds leave. A
# diode protects a gate only where the router joins it to the gate's own piece of metal below the
# layer that reaches a driver. In run26 a nand2b input (0.18 um2 of gate) kept a Metal2 ratio of 310
# against 200 through three diode rounds of the route and three of the ECO, as none of the diodes
# was joined to its piece of Metal2. Each gate left over the limit gets a buffer beside it: the long
# wire then ends on the buffer's input, 0.73 um2 of gate for sg13g2_buf_8, and the gate keeps a
# short wire.

# Gate pins under a violated rule in a report of check_antennas. A line that names a violation
# outside a pin, or a report without any, fails.
proc antenna_violating_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s+\S+} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(\S+\)\s*$} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} { close $file; error "antenna report $report: violation outside a pin: $line" }
      lappend pins $pin
    }
  }
  close $file
  if {![llength $pins]} { error "antenna report $report names no violating pin" }
  return [lsort -unique $pins]
}

# Puts a buffer of master_name beside each violating pin of the report, between the pin and its
# net, legalizes the new buffers alone, refills and routes the changed nets again.
proc repair_antennas_by_buffers {report master_name prefix drc_report} {
  global filler_cells detail_route_iterations route_layer_adjustment
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set pins [antenna_violating_pins $report]
  remove_fillers
  foreach {layer adjustment} $route_layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -start_incremental
  set nets {}
  set buffers {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} { error "antenna pin $pin: no such instance" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { error "antenna pin $pin: no such connected terminal" }
    set name ${prefix}_[expr {[llength $buffers] + 1}]
    set buffer [odb::dbInst_create $block $master $name]
    set short [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend nets [$net getName] [$short getName]
    lappend buffers $name
    utl::report "antenna buffer $name ($master_name) before $pin on [$net getName]"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  filler_placement $filler_cells
  check_placement -verbose
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
}
