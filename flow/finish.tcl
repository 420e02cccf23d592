source flow/settings.tcl
source flow/settings_backend.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/eco.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script

# SUPPLY PINS OF FILL AND DIODES
global_connect

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $physical_only_cells {
    if {[string match $pattern $master]} { lappend physical $master; break }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

# EXTRACTED TIMING
# Each corner reads its own scaled extraction, and both modes are reported. Setup includes recovery and
# hold includes removal.
set spef_prefix $out/final
source flow/extract.tcl
file copy -force $out/final_nominal.spef $out/final.spef
foreach corner {slow fast} { read_spef -corner $corner $out/final_$corner.spef }
set report [open $out/final_timing.txt w]
foreach {mode mode_sdc} [list func $sdc shift $shift_sdc] {
  read_sdc $mode_sdc
  foreach corner {slow fast} {
    set line [format "final %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    utl::report $line
    puts $report $line
  }
  report_checks -path_delay max -corner slow -digits 3 > $out/final_paths_$mode.txt
  report_checks -path_delay min -corner fast -digits 3 >> $out/final_paths_$mode.txt
}
close $report
read_sdc $sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
