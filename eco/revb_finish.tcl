source flow/settings.tcl
source flow/settings_backend.tcl
source eco/settings.tcl
set out $::env(REVB_OUT)
set_thread_count $thread_count

# READ
read_db $out/revb_edit.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script

# SUPPLY PINS OF FILL AND DIODES
global_connect

# DATABASE, DEF AND NETLIST
# All three are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $physical_only_cells {
    if {[string match $pattern $master]} { lappend physical $master; break }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
