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
set block [ord::get_db_block]

# SPLICED DEF
# The patched database keeps what a DEF does not carry (supply connection rules, routing layer limits,
# pin access, guides), so the spliced DEF is read into a database of its own and only the rerouted
# wires are copied over.
set spliced [odb::dbDatabase_create]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] { odb::read_lef $spliced $lef }
odb::read_def [$spliced getTech] $out/revb_spliced.def
set spliced_block [[$spliced getChip] getBlock]
set tech [[ord::get_db] getTech]

# REROUTED WIRES
# Revision A's guides of these nets no longer describe their wires, so they are removed.
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
proc copy_wire {from to} {
  global decoder encoder tech block
  if {[$to getWire] ne "NULL"} { odb::dbWire_destroy [$to getWire] }
  $to clearGuides
  $decoder begin [$from getWire]
  $encoder begin [odb::dbWire_create $to]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } $odb::dbWireDecoder_POINT {
        $encoder addPoint {*}[$decoder getPoint]
      } $odb::dbWireDecoder_POINT_EXT {
        $encoder addPoint {*}[$decoder getPoint_ext]
      } $odb::dbWireDecoder_TECH_VIA {
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        $encoder addVia [$block findVia [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set wire [$from getWire]
        set id [$decoder getJunctionId]
        $encoder addRect {*}[lmap index {0 1 2 3} { $wire getData [expr {$id + $index}] }]
      } default {
        utl::error FLW 531 "Wire of [$from getName] in the spliced DEF has opcode $opcode, which the copy does not take."
      }
  }
  $encoder end
}

set file [open $out/revb_routed_nets.txt]
set routed [split [string trim [read $file]] \n]
close $file
foreach name $routed {
  set from [$spliced_block findNet $name]
  set to [$block findNet $name]
  if {$from eq "NULL" || $to eq "NULL" || [$from getWire] eq "NULL"} {
    utl::error FLW 532 "Net $name has no routing in the spliced DEF or is not in the patched database."
  }
  copy_wire $from $to
}
utl::report "revb: wires of [llength $routed] nets copied from the spliced DEF"

# SUPPLY PINS OF FILL AND DIODES
global_connect

# DATABASE, DEF AND NETLIST
# All three are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $physical_only_cells {
    if {[string match $pattern $master]} { lappend physical $master; break }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

# The final DEF must be the spliced one, line for line.
set file [open $out/final.def]
set final_lines [split [read $file] \n]
close $file
set file [open $out/revb_spliced.def]
set spliced_lines [split [read $file] \n]
close $file
if {$final_lines ne $spliced_lines} {
  set line 0
  while {[lindex $final_lines $line] eq [lindex $spliced_lines $line]} { incr line }
  utl::error FLW 533 "final.def differs from the spliced DEF at line [expr {$line + 1}]: [string range [lindex $final_lines $line] 0 80]"
}

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
