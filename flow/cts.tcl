source flow/settings.tcl
source flow/settings_backend.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/scan.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
read_sdc $sdc
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock gates and ports met on the way from a clock net to its source.
proc gates_above {net} {
  set gates {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { lappend gates [$inst getName] }
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} { set clock_input [$inst findITerm A] }
    if {$clock_input eq "NULL"} { break }
    set net [$clock_input getNet]
  }
  if {$net ne "NULL"} { lappend gates [$net getName] }
  return $gates
}

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own. Their clock pins are taken off here
# and hung above their bank's register leaves once the tree is built.
array set sram_net {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm $sram_clock_pin]
  set sram_net($inst) [$pin getNet]
  $pin disconnect
}

# PORT REGISTER SUBTREE
# The pixel port registers hang behind a buffer of their own, so the tree builder gives them a
# subtree whose leaves drive no other register, and moving a port register never loads a shared leaf.
set port_pins [get_pins $port_register_instance.*/CLK]
set x 0
set y 0
foreach pin $port_pins {
  lassign [pin_location [sta::sta_to_db_pin $pin]] px py
  set x [expr {$x + $px / [llength $port_pins]}]
  set y [expr {$y + $py / [llength $port_pins]}]
}
set micron [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $port_root_buffer -load_pins $port_pins \
  -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
  -buffer_name port_clock_root -net_name port_clock
utl::info FLW 201 "[llength $port_pins] port registers behind port_clock_root"

# TREE
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own, copied from the tree sram_clock_levels levels above
# the nearest leaf of its bank's registers. The SRAM is then clocked that many buffer delays before
# its output registers, which the read stage gains as useful skew.
foreach inst [array names sram_net] {
  set pin [$inst findITerm $sram_clock_pin]
  set pin_xy [pin_location $pin]
  set sram_gates [gates_above $sram_net($inst)]
  set bank [string range [$inst getName] 0 [expr {[string last . [$inst getName]] - 1}]]
  set candidates {}
  foreach flop [$block getInsts] {
    if {[$flop findITerm SCD] eq "NULL"} { continue }
    if {[string match $bank.* [$flop getName]]} { lappend candidates $flop }
  }
  if {![llength $candidates]} {
    set nearby {}
    foreach flop [$block getInsts] {
      if {[$flop findITerm SCD] eq "NULL"} { continue }
      if {[gates_above [[$flop findITerm CLK] getNet]] ne $sram_gates} { continue }
      lappend nearby [list [distance [pin_location [$flop findITerm CLK]] $pin_xy] $flop]
    }
    set candidates [lmap entry [lrange [lsort -integer -index 0 $nearby] 0 15] { lindex $entry 1 }]
  }
  set leaf ""
  set best ""
  foreach flop $candidates {
    set net [[$flop findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { continue }
    if {[gates_above $net] ne $sram_gates} { continue }
    set gap [distance [pin_location $driver] $pin_xy]
    if {$best eq "" || $gap < $best} { set best $gap; set leaf $net }
  }
  if {$leaf eq ""} { utl::error FLW 203 "No buffered clock leaf near [$inst getName]" }
  set chain [list $leaf]
  for {set level 0} {$level <= $sram_clock_levels} {incr level} {
    set driver [driver_of [lindex $chain end]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      utl::error FLW 204 "[$inst getName]: the tree above [$leaf getName] has only $level buffer levels"
    }
    lappend chain [[[$driver getInst] findITerm A] getNet]
  }
  set tap [lindex $chain end]
  if {[gates_above $tap] ne $sram_gates} {
    utl::error FLW 205 "[$inst getName]: tap [$tap getName] is behind [gates_above $tap], the pin was on $sram_gates"
  }
  set master [[[driver_of [lindex $chain end-1]] getInst] getMaster]
  set name [string map {. _} $bank]
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation {*}$pin_xy
  $buffer setPlacementStatus PLACED
  set fanout [expr {[llength [$tap getITerms]] - 1}]
  if {$fanout > $cts_cluster_size} {
    utl::error FLW 206 "[$tap getName] drives $fanout loads with the tap of [$inst getName]"
  }
  utl::info FLW 207 "[$inst getName] $sram_clock_pin one buffer below [$tap getName], $sram_clock_levels levels above [$leaf getName]"
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# The functional SDC holds scan_en low, which hides the chains. Their hold is repaired with the shift
# SDC loaded, and the functional one is read again on top of it.
read_sdc $shift_sdc
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/cts.odb
