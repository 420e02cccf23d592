# Usage: openroad -exit scripts/check_ready_clear.tcl, with FLOW_DB (a final.odb beside its
# final_slow.spef and final_fast.spef), FLOW_SDC (the functional SDC) and READY_CLEAR_NS set
source flow/settings.tcl
set db $::env(FLOW_DB)
set bound $::env(READY_CLEAR_NS)
set folder [file dirname $db]
set failures {}

# READ
read_db $db
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
foreach corner {slow fast} { read_spef -corner $corner $folder/final_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# RESET PIN TO IN_READY
# The timer leaves clear-to-output arcs out of every path by default, so sign-off never times the
# asynchronous fall of in_ready. The arcs are turned on here alone, and the delay runs from the pin.
set sta_preset_clear_arcs_enabled 1
suppress_message STA 1010
set report [open $folder/ready_clear.txt w]
foreach reset {core_rst_n fabric_rst_n} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -from [get_ports $reset] -to [get_ports in_ready] -corner $corner \
        -path_delay max -unconstrained -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "no path from $reset to in_ready at the $corner corner"
      continue
    }
    set points [get_property [lindex $paths 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set line [format "%s to in_ready, %s corner: %.3f ns (bound %.3f ns)" $reset $corner $delay $bound]
    puts $report $line
    puts $line
    if {$delay > $bound} { lappend failures $line }
  }
}
close $report

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "PASS in_ready falls within $bound ns of either reset pin at both corners"
