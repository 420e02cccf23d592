source flow/settings.tcl
source flow/settings_backend.tcl
source eco/settings.tcl
set out $::env(REVB_OUT)
set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# NETS TO ROUTE
# The listed nets, and in a later round the held signal nets that earlier rounds released.
set round $::env(REVB_ROUTE_ROUND)
set released_file $out/revb_released.txt
file delete $out/revb_route.def
if {$round == 0} { file delete $released_file }
set file [open $out/revb_nets.txt]
set routed [split [string trim [read $file]] \n]
close $file
set released {}
if {$round > 0} {
  set file [open $released_file]
  set released [split [string trim [read $file]] \n]
  close $file
}

# HELD WIRES
# Each wire that stays is copied shape by shape into special wiring of its own net, and its regular
# wire is destroyed. The router then takes it as fixed metal of that net and never moves it.
source eco/wire_shapes.tcl
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [wire_shapes $wire]
  foreach shape $shapes { odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}

# Nets named by the router's markers, from its report.
proc marker_nets {report} {
  set nets {}
  set markers 0
  set lines 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} { incr lines }
    if {[string match "*violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # Names keep the backslashes of escaped brackets, so the line is split on blanks, not read as a list.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
    }
  }
  close $file
  if {$lines > 0 && $markers == 0} { utl::error FLW 528 "No marker could be read from the router's report $report." }
  return [list $markers [lsort -unique $nets]]
}

# PATCHED DEF
read_def $out/revb_edit.def
set block [ord::get_db_block]
foreach name [concat $routed $released] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 522 "Net $name to reroute is not in the patched DEF." }
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    utl::error FLW 523 "Net $name to reroute is a clock or special net."
  }
  if {$name in $routed && [$net getWire] ne "NULL"} {
    utl::error FLW 524 "Net $name of the reroute list still has its wires in the patched DEF."
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lappend routed {*}$released
set listed [dict create {*}[concat {*}[lmap name $routed { list $name 1 }]]]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $listed [$net getName]]} continue
  incr shapes [hold_wire $net]
  incr held
}
utl::report "revb route round $round: $held nets held as special wiring ($shapes shapes), [llength $routed] to route"

# ROUTING
set_routing_layers -signal $signal_layers_route -clock $signal_layers_route
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/revb_congestion.rpt -verbose

# A diode would change the placement and the fill that the patched DEF fixes, so antennas are repaired
# with jumpers in the global routes only.
repair_antennas $antenna_diode -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
detailed_route -output_drc $out/revb_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# RELEASE
# Where markers remain, the held signal nets that they name are released, and the next round routes
# them with the listed nets from the patched DEF. Each round is a session of its own: routed again in
# the same session, a released net stopped the router with DRT-0218 (guide not connected to the design).
# Clock nets are never released, so a marker on one stops the stage.
lassign [marker_nets $out/revb_drc.rpt] markers named
utl::report "revb route round $round: $markers markers"
if {$markers > 0} {
  set clocks {}
  set release {}
  foreach name $named {
    if {[dict exists $listed $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 525 "A marker names net $name, which is not in the design." }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} { lappend clocks $name } else { lappend release $name }
  }
  if {[llength $clocks]} {
    utl::error FLW 526 "$markers markers remain, and they name held clock nets: [join $clocks]"
  }
  if {![llength $release]} {
    utl::error FLW 527 "$markers markers remain after round $round, and they name no held signal net to release."
  }
  if {$round >= $release_rounds} {
    utl::error FLW 530 "$markers markers remain after the last round, $round, naming held nets [join $release]."
  }
  utl::report "revb route round $round: releasing [llength $release] held signal nets: [join $release]"
  set file [open $released_file a]
  puts $file [join $release \n]
  close $file
  exit
}

# ANTENNAS
set violations [check_antennas -report_file $out/revb_antenna.rpt]
if {$violations > 0} {
  utl::error FLW 529 "$violations antenna violations on the rerouted nets after jumper repair; a diode cannot be added while the placement and the other wires are held."
}

# ROUTED NETS
set file [open $out/revb_routed_nets.txt w]
puts $file [join [lsort $routed] \n]
close $file
set file [open $out/revb_route.txt w]
puts $file "listed [expr {[llength $routed] - [llength $released]}]"
puts $file "rounds [expr {$round + 1}]"
puts $file "released [llength $released] [join [lsort $released] { }]"
puts $file "routed [llength $routed]"
puts $file "held $held"
puts $file "markers $markers"
puts $file "antenna_violations $violations"
close $file
utl::report "revb route: [llength $routed] nets routed, [llength $released] of them released neighbours, $held held"
write_def $out/revb_route.def
