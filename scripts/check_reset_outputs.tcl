# Usage: openroad -exit scripts/check_reset_outputs.tcl, with FLOW_DB (a final.odb beside its
# final_slow.spef and final_fast.spef) and FLOW_SDC (the functional SDC) set
source flow/settings.tcl
set db $::env(FLOW_DB)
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

# CORE RESET TO THE PIXEL PORT
# The core reset lowers pix_valid just after a core_clk edge, and the receiver must see it low on the
# next one. The timer leaves clear-to-output arcs out by default, so sign-off never times that fall
# against the output budget. The arcs are turned on here alone. pix_data is cleared by the same reset,
# but the receiver ignores it while pix_valid is low, so its slack is reported and not bounded.
set sta_preset_clear_arcs_enabled 1
suppress_message STA 1010
set reset_net [[ord::get_db_block] findNet core_reset_n]
if {$reset_net eq "NULL"} { error "no net core_reset_n" }
set reset_root {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} { lappend reset_root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
}
if {[llength $reset_root] != 1} { error "core_reset_n has [llength $reset_root] drivers" }

set report [open $folder/reset_outputs.txt w]
foreach corner {slow fast} {
  foreach {outputs bounded} [list [get_ports pix_valid] 1 [get_ports {pix_data[*]}] 0] {
    set paths [find_timing_paths -from [get_clocks core_clk] -through [lindex $reset_root 0] -to $outputs \
        -corner $corner -path_delay max -group_path_count 1]
    set name [expr {$bounded ? "pix_valid" : "pix_data"}]
    if {![llength $paths]} {
      lappend failures "$corner corner: no path from core_reset_n to $name"
      continue
    }
    set path [lindex $paths 0]
    set line [format "core_reset_n to %s, %s corner: slack %.3f ns%s" [get_full_name [get_property $path endpoint]] \
        $corner [get_property $path slack] [expr {$bounded ? "" : " (not bounded)"}]]
    puts $report $line
    puts $line
    if {$bounded && [get_property $path slack] < 0} { lappend failures $line }
  }
}
close $report

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "PASS the core reset lowers pix_valid within its output budget at both corners"
