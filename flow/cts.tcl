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
set_wire_rc -signal -layers $estimate_layers
set block [ord::get_db_block]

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

# Puts a group of clock pins behind a buffer of their own at their centre. The tree builder then gives
# them a subtree whose leaves drive nothing else, balanced against the rest of the tree.
proc subtree_root {pins name} {
  global port_root_buffer block
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $port_root_buffer -load_pins $pins \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name ${name}_root -net_name $name
  utl::info FLW 201 "[llength $pins] clock pins behind ${name}_root"
}

# SUBTREES
# The pixel port registers get leaves of their own, so moving them later never loads a shared leaf.
# The SRAM clock pins get a subtree that is lifted after the build. Each bank's output registers get
# a subtree too: on the shared tree the rows along the far macros came one level deeper, and the
# albedo bank 3 row was clocked 0.3 ns after the mean (run3, place of run4).
subtree_root [get_pins $port_register_instance.*/CLK] port_clock
subtree_root [get_pins $sram_pattern/$sram_clock_pin] sram_clock
foreach wrapper [dict keys $macro_orientation] {
  subtree_root [get_pins $wrapper.rdata*/CLK] ${wrapper}_clock
}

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

# SRAM SUBTREE LIFT
# The SRAM subtree root is moved sram_clock_levels buffers up the path that the tree builder gave it,
# so every SRAM is clocked that many buffer delays before the registers, and the read stage gains them
# as useful skew. Buffers left without a load are removed.
set sram_pin [lindex [get_pins $sram_pattern/$sram_clock_pin] 0]
set net [[sta::sta_to_db_pin $sram_pin] getNet]
set root ""
while {$root eq ""} {
  set driver [driver_of $net]
  if {$driver eq ""} { utl::error FLW 203 "No sram_clock_root above [get_full_name $sram_pin]" }
  set inst [$driver getInst]
  if {[string match sram_clock_root* [$inst getName]]} { set root $inst; break }
  set net [[$inst findITerm A] getNet]
}
set root_input [$root findITerm A]
set old_net [$root_input getNet]
set tap $old_net
for {set level 0} {$level < $sram_clock_levels} {incr level} {
  set driver [driver_of $tap]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    utl::error FLW 204 "The SRAM subtree has only $level buffers above it"
  }
  set tap [[[$driver getInst] findITerm A] getNet]
}
$root_input disconnect
$root_input connect $tap
set fanout [expr {[llength [$tap getITerms]] - 1}]
if {$fanout > $cts_cluster_size} { utl::error FLW 205 "[$tap getName] drives $fanout loads with the SRAM subtree" }
utl::info FLW 206 "SRAM subtree lifted from [$old_net getName] to [$tap getName]"
set net $old_net
while {$net ne $tap && [llength [$net getITerms]] == 1} {
  set inst [[driver_of $net] getInst]
  set next [[$inst findITerm A] getNet]
  utl::info FLW 207 "Removed [$inst getName], which drove only the SRAM subtree"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $next
}

# EARLY BRANCHES
# Each branch root in branch_clock_levels gets that many clock buffers in front of it, beside it.
foreach {pattern levels} $branch_clock_levels {
  set pins [get_pins $pattern]
  if {![llength $pins]} { utl::error FLW 208 "No clock branch root matches $pattern" }
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    set micron [$block getDbUnitsPerMicron]
    for {set level 0} {$level < $levels} {incr level} {
      insert_buffer -buffer_cell $cts_root_buffer -load_pins $pin \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name branch_delay_buffer -net_name branch_delay_net
    }
    utl::info FLW 209 "$levels clock buffers ahead of [get_full_name $pin]"
  }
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
# Slew and capacitance keep a wide margin here, because extracted wires load their drivers far more
# than the placement estimate (SRAM outputs at 86 fF against 64 fF, single gates along the albedo
# column at 3.5 ns against 2.5 ns with a 20% margin). Wires over max_wire_length are buffered too, and
# setup repair keeps these buffers, since it took them out again on the SRAM outputs.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_buffer_removal

# Setup repair can string dozens of rebuffer cells along one side path and then fail on it (37 in a
# row on the ray setup's row registers, 3.7 ns). Chains of rebuffer_chain_limit or more go, and a
# second pass repairs without buffering.
set chains {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set driver [driver_of $input]
  if {$driver ne "" && [string match rebuffer* [[$driver getInst] getName]]} continue
  set chain {}
  set current $inst
  while {1} {
    lappend chain [$current getName]
    set loads [lmap iterm [[[$current findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match rebuffer* [$next getName]]} break
    set current $next
  }
  if {[llength $chain] >= $rebuffer_chain_limit} { lappend chains {*}$chain }
}
utl::info FLW 208 "Removing [llength $chains] buffers of rebuffer chains"
if {[llength $chains]} {
  remove_buffers {*}$chains
  repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
}
# Hold repair keeps the same setup margin, since with 0.05 ns it took the ray setup's carry from
# +0.79 to +0.685 ns here, which routing then lost (run26).
repair_timing -hold -hold_margin $hold_margin -setup_margin $tree_setup_margin

# The functional SDC holds scan_en low, which hides the chains, and test_mode low, which hides the
# reset paths from the pins (recovery missed by 0.13 ns in shift mode). Both are repaired with the
# shift SDC loaded, and the functional one is read again on top of it.
read_sdc $shift_sdc
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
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
