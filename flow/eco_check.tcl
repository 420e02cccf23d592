source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_eco.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set stage $::env(ECO_INPUT)
set_thread_count $thread_count

# READ
read_db $out/$stage.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script

# EXTRACTION
set spef_prefix $out/$stage
source flow/extract.tcl
foreach corner {slow fast} { read_spef -corner $corner $out/${stage}_$corner.spef }

# ELECTRICAL VIOLATORS OF BOTH MODES
# The slew limit is tightened by the margin. Antenna diodes are left out of the fanout, as sign-off
# leaves them out.
set_max_transition [expr {$eco_slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
set violators {}
foreach {mode value} $eco_modes {
  set_case_analysis $value [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_$mode.rpt
  set file [open $out/${stage}_$mode.rpt]
  set kind {}
  foreach line [split [read $file] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    if {$kind eq "fanout"} {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
      set masters [lmap pin $loads { get_property [get_cells -of_objects $pin] ref_name }]
      if {[llength [lsearch -all -not $masters $antenna_diode]] <= $eco_fanout_limit} continue
    }
    dict lappend violators $name $mode:$kind
  }
  close $file
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# COUNTS AND SLACK
set counts {slew 0 capacitance 0 fanout 0}
foreach {pin kinds} $violators {
  foreach kind [lsort -unique [lmap entry $kinds { lindex [split $entry :] 1 }]] { dict incr counts $kind }
  utl::report "  $pin [lsort -unique $kinds]"
}
utl::report [format "%s: violating pins slew %d capacitance %d fanout %d" $stage \
  [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]

# SLACK OF BOTH MODES
# Setup includes recovery and hold includes removal. The shift SDC differs from the functional one only in
# periods, budgets and case analysis, so it is read on top of it and the functional one again after it.
set slack {}
foreach {mode mode_sdc} [list func $sdc shift $shift_sdc] {
  read_sdc $mode_sdc
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    utl::report [format "%s %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $mode $corner \
      $setup [sta::total_negative_slack -corner $corner -max] $hold [sta::total_negative_slack -corner $corner -min]]
    lappend slack $mode,$corner,setup $setup $mode,$corner,hold $hold
  }
}
read_sdc $sdc

# BEFORE AN EDIT
# The routed database and each edit that another round follows hand their violators and slack on.
if {$stage eq "route" || [info exists ::env(ECO_NEXT)]} {
  set file [open $out/eco_$stage.tcl w]
  puts $file [list set violators $violators]
  puts $file [list set slack_before $slack]
  close $file
  exit
}

# AFTER THE EDIT
# An edit may spend slack that stays positive, such as setup slack on a path that gained a hold buffer.
set remaining [dict size $violators]
source $out/eco_route.tcl
set failed [expr {$remaining > 0}]
foreach {check before} $slack_before {
  set after [dict get $slack $check]
  if {$after < 0 || ($after < $before - $eco_slack_tolerance && $after < $eco_margin([lindex [split $check ,] 2]))} {
    utl::warn FLW 403 [format "%s slack went from %.3f to %.3f ns" $check $before $after]
    set failed 1
  }
}
if {$failed} { utl::error FLW 404 "The ECO left $remaining violating pins, negative slack or lost slack." }
file copy -force $out/$stage.odb $out/eco.odb
