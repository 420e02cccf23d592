source flow/settings.tcl
source flow/settings_backend.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count

# READ
# Parasitics go in ahead of the SDCs, whose port budgets count from the mean clock arrival.
read_db $out/final.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
foreach corner {slow fast} { read_spef -corner $corner $out/final_$corner.spef }
set ::clock_tree_built 1

# SLACK OF BOTH MODES
# Setup includes recovery and hold includes removal. The clock gating checks are the gates' enable
# pins, reported on their own as well. Listing paths to them makes the timer warn that core_clk and
# fabric_clk have no common period (STA-1010), for the asynchronous pair whose crossings carry their
# own exceptions, and the stage fails on any timer warning, so that one is suppressed for the query.
proc gating_slack {corner delay} {
  set worst ""
  suppress_message STA 1010
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins -hierarchical */GATE] \
      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  unsuppress_message STA 1010
  if {$worst eq ""} { error "no clock gating check at the $corner corner" }
  return $worst
}

set report [open $out/final_timing.txt w]
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] {
  read_sdc $sdc
  foreach corner {slow fast} {
    set line [format "final %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    utl::report $line
    puts $report $line
    set line [format "final %s %s: clock gating setup WNS %.3f, hold WNS %.3f" $mode $corner \
      [gating_slack $corner max] [gating_slack $corner min]]
    utl::report $line
    puts $report $line
  }
  report_checks -path_delay max -corner slow -digits 3 > $out/final_paths_$mode.txt
  report_checks -path_delay min -corner fast -digits 3 >> $out/final_paths_$mode.txt
}
close $report
