source flow/settings.tcl
source flow/settings_backend.tcl
set database $::env(VIEWS_DB)/final.odb
set raw $::env(VIEWS_OUT)/raw
file mkdir $raw
set_thread_count 4

# READ
read_db $database
foreach lib [concat $cell_lib(slow) $macro_lib(slow)] { read_liberty $lib }
source $rc_script
set block [ord::get_db_block]

# NETLISTS
# The plain netlist leaves out every cell without logic. The netlist for chip-level LVS keeps the
# antenna diodes, which are devices, and leaves out only the fill cells.
set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
set physical {}
set fill {}
foreach master $masters {
  foreach pattern $physical_only_cells {
    if {[string match $pattern $master]} { lappend physical $master }
  }
  if {$master in $filler_cells} { lappend fill $master }
}
write_verilog -remove_cells $physical $raw/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill $raw/${top}_power.v

# ABSTRACT
# Every layer that carries shapes is covered by one obstruction, Metal1 to TopMetal1 here. TopMetal2
# carries nothing, so it stays free for the chip.
write_abstract_lef -bloat_occupied_layers $raw/$top.lef

# PARASITICS
set spef_prefix $::env(VIEWS_OUT)/$top
source flow/extract.tcl
