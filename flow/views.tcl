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
# The kit's rules are nominal. Each corner scales the extracted capacitance as sign-off does, by the
# C_UNIT line of its SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef $raw/${top}_nominal.spef
set file [open $raw/${top}_nominal.spef]
set spef [read $file]
close $file
foreach corner {slow fast} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $eco_cap_scale($corner) PF" scaled]
  if {$count != 1} { error "no C_UNIT line in the extracted SPEF" }
  set file [open $::env(VIEWS_OUT)/${top}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
