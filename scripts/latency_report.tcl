# Usage: openroad -no_init -exit scripts/latency_report.tcl, with FLOW_NETLIST set (default build/flow/synth.v)
source flow/settings.tcl
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/flow/synth.v"}]
set loop_bound 8
set pixel_bound 3
set lane_pattern {^(lane\[[0-9]+\]\.u_lane)\.s0_context}
set context_pattern {\.s[0-9]+_context}
set storage_pattern {^u_reorder_buffer\.(range|intensity|shadow|notile|miss|limit|left|has_verdict|has_shade)}
set failures {}

# READ
foreach lib [concat $cell_lib(slow) $macro_lib(slow)] { read_liberty $lib }
read_verilog $netlist
link_design $top

# Registers whose data or macro inputs the given registers reach through logic alone, as a dict from
# name to instance. Scan, reset and clock gate pins are not data.
proc next_registers {cells} {
  set reached [dict create]
  set outputs [get_pins -quiet -of_objects $cells -filter "direction==output"]
  if {![llength $outputs]} { return $reached }
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin lib_pin_name] in {SCD SCE RESET_B GATE CLK}} continue
    set cell [get_cells -of_objects $pin]
    dict set reached [get_full_name $cell] $cell
  }
  return $reached
}

proc previous_registers {pins} {
  set reached [dict create]
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set reached [get_full_name $cell] $cell
  }
  return $reached
}

proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ni {SCD SCE RESET_B GATE CLK A_CLK}} { lappend pins $pin }
  }
  return $pins
}

# LANE LOOP
# Register stages from a lane's L0 context round the context registers of its stages and back. Other
# lane state (ray loads, arbiter priority) closes shorter loops that say nothing of the context's turn.
set lane_start [dict create]
foreach cell [get_cells -quiet *s0_context*] {
  set name [get_full_name $cell]
  if {[regexp $lane_pattern $name -> lane]} { dict lappend lane_start $lane $cell }
}
if {![dict size $lane_start]} { lappend failures "no lane context registers match $lane_pattern" }
set loop_rows {}
foreach lane [lsort [dict keys $lane_start]] {
  set frontier [dict get $lane_start $lane]
  set seen [dict create]
  set depth 0
  set found 0
  while {[llength $frontier] && $depth < 3 * $loop_bound} {
    incr depth
    set next {}
    dict for {name cell} [next_registers $frontier] {
      if {[string first $lane. $name] != 0 || ![regexp $context_pattern $name]} continue
      if {[regexp $lane_pattern $name]} { set found 1 }
      if {![dict exists $seen $name]} { dict set seen $name 1; lappend next $cell }
    }
    if {$found} break
    set frontier $next
  }
  if {!$found} { lappend failures "$lane does not return to itself within [expr {3 * $loop_bound}] stages" }
  if {$depth != $loop_bound} { lappend failures "$lane comes back after $depth stages, the loop has $loop_bound" }
  lappend loop_rows [list $lane [llength [dict get $lane_start $lane]] $depth]
}

# PIXEL PATH
# Register stages from each pin back to the reorder buffer's entries, the shortest way. A pin that no
# register drives carries a constant bit of the pixel word.
set pixel_rows {}
set constant_pins {}
foreach port [get_ports {pix_valid pix_data*}] {
  set name [get_full_name $port]
  set depth 0
  set found 0
  set previous [previous_registers $port]
  if {![dict size $previous]} { lappend constant_pins $name; continue }
  while {[dict size $previous] && $depth < 3 * $pixel_bound} {
    incr depth
    foreach register [dict keys $previous] {
      if {[regexp $storage_pattern $register]} { set found 1 }
    }
    if {$found} break
    set previous [previous_registers [data_pins [dict values $previous]]]
  }
  set registers [expr {$depth - 1}]
  if {!$found} { lappend failures "$name does not reach the reorder buffer entries" }
  if {$registers > $pixel_bound} { lappend failures "$name is $registers registers from the reorder buffer entries, the bound is $pixel_bound" }
  dict lappend pixel_rows $registers $name
}

# REPORT
puts "Latency by register depth in $netlist"
puts [format "%-32s %10s %8s" "lane loop" registers stages]
foreach row $loop_rows { puts [format "%-32s %10d %8d" {*}$row] }
puts [format "%-32s %10s" "reorder buffer to pins" registers]
dict for {registers names} $pixel_rows { puts [format "%-32s %10d" "[llength $names] pins" $registers] }
if {[llength $constant_pins]} { puts "constant pins: [join $constant_pins { }]" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS latency bounds: lane loop $loop_bound stages, pixel path $pixel_bound registers"
