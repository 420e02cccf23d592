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

# PARASITICS
# One nominal extraction, and each corner's copy scaled as sign-off scales it. flow/final_timing.tcl
# reads them.
set spef_prefix $out/final
source flow/extract.tcl
file copy -force $out/final_nominal.spef $out/final.spef
report_design_area
