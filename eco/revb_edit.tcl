source flow/settings.tcl
source flow/settings_backend.tcl
source flow/query.tcl
source eco/settings.tcl
set base $::env(REVB_BASE)
set out $::env(REVB_OUT)
set_thread_count $thread_count

# READ
read_db $base/final.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REVISION A CELLS
# Fill is left out of every count, since it is placed again after any change.
proc is_fill {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pin_shapes {term} {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
set base_pins {}
foreach term [$block getBTerms] { dict set base_pins [$term getName] [pin_shapes $term] }

# EDIT
remove_fillers

# PIXEL PINS
# The pins keep revision A's layer, pitch and order from south to north, centred on channel chS.
proc pin_box {name} {
  set pins [[[ord::get_db_block] findBTerm $name] getBPins]
  if {[llength $pins] != 1} { error "port $name has [llength $pins] pins" }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

set albedo_master [lindex $macro_masters 1]
lassign $pixel_channel south_wrapper north_wrapper
set channel_bottom [[[find_macro $albedo_master $south_wrapper] getBBox] yMax]
set channel_top [[[find_macro $albedo_master $north_wrapper] getBBox] yMin]
set channel_center [expr {($channel_bottom + $channel_top) / 2.0 / $dbu}]

set pixel_ports [lmap entry [lsort -integer -index 1 [lmap name [ports_like pix_*] {
  list $name [[pin_box $name] yMin]
}]] { lindex $entry 0 }]
set die [$block getDieArea]
set first [expr {$channel_center - $pin_pitch_edge * ([llength $pixel_ports] - 1) / 2.0}]
set first [expr {round($first / $track_y) * $track_y}]
foreach name $pixel_ports {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [microns [$die xMax]] $first] \
    -pin_size {0.8 0.2} -force_to_die_boundary
  set first [expr {$first + $pin_pitch_edge}]
}
utl::report [format "revb: %d pixel pins on %s centred at y %.2f um, between %s and %s" [llength $pixel_ports] \
  $pin_layer_horizontal $channel_center $south_wrapper $north_wrapper]

# PIXEL RUNS
# Each port is driven by a run of single-load buffers from the point where its register's net
# branches. The run goes south beside the albedo column and then east through chS, because the
# column blocks the direct way. Its buffers are spread evenly along that path, with the last one
# beside the pin, and buffers are added where a stretch would exceed the flow's longest wire.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  global antenna_diode
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
    set iterm
  }
}

proc center_at {inst x y} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set core_east [microns [[$block getCoreArea] xMax]]
set moved {}
set added {}
set run_nets {}
foreach name $pixel_ports {
  set port_net [[$block findBTerm $name] getNet]
  set pin_y [expr {([[pin_box $name] yMin] + [[pin_box $name] yMax]) / 2.0 / $dbu}]
  set driver [driver_of $port_net]
  if {$driver eq ""} { error "port $name has no driver" }
  set port_cell [$driver getInst]
  set port_x [expr {$core_east - [microns [[$port_cell getMaster] getWidth]] / 2.0}]

  # A tie cell drives a constant bit, and only moves beside its pin.
  if {[[$port_cell getMaster] getName] eq [lindex $tie_low 0]} {
    center_at $port_cell $port_x $pin_y
    lappend moved $port_cell
    lappend run_nets $port_net
    utl::report "revb: $name is tied low, [$port_cell getName] moved beside its pin"
    continue
  }

  set run {}
  set net $port_net
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && [llength [loads_of $net]] <= 1} {
    set run [linsert $run 0 [$driver getInst]]
    lappend run_nets $net
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} { error "the run of $name has an undriven net [$net getName]" }
  }
  if {![llength $run]} { error "port $name is not driven by a buffer" }
  lappend run_nets $net
  lassign [$driver getAvgXY] found branch_x branch_y
  set branch_x [expr {$branch_x / double($dbu)}]
  set branch_y [expr {$branch_y / double($dbu)}]
  set vertical [expr {abs($pin_y - $branch_y)}]
  set length [expr {$vertical + abs($port_x - $branch_x)}]

  set needed [expr {int(ceil($length / $max_wire_length))}]
  set new_cells 0
  while {[llength $run] < $needed} {
    set first_load [[lindex $run 0] findITerm A]
    insert_buffer -buffer_cell $run_buffer -load_pins [get_pins [[lindex $run 0] getName]/A] \
      -location [list $branch_x $branch_y] -buffer_name revb_buffer -net_name revb_net
    set new_cell [[driver_of [$first_load getNet]] getInst]
    set run [linsert $run 0 $new_cell]
    lappend added $new_cell
    lappend run_nets [$first_load getNet]
    incr new_cells
  }

  set step [expr {$length / [llength $run]}]
  set distance 0.0
  foreach cell $run {
    set distance [expr {$distance + $step}]
    if {$distance <= $vertical} {
      set x $branch_x
      set y [expr {$branch_y + ($pin_y > $branch_y ? $distance : -$distance)}]
    } else {
      set x [expr {$branch_x + ($port_x > $branch_x ? 1 : -1) * ($distance - $vertical)}]
      set y $pin_y
    }
    center_at $cell $x $y
    if {$cell ni $added} { lappend moved $cell }
  }
  utl::report [format "revb: %s, %d buffers (%d added) over %.0f um from %s" $name [llength $run] $new_cells \
    $length [[$driver getInst] getName]]
}

# DIODES OF THE OLD ROUTES
# A diode on a run net protected the old route and would hold the new one at the old place.
set run_nets [lsort -unique $run_nets]
set removed_diodes {}
foreach net $run_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    utl::report "revb: diode [$inst getName] removed from [$net getName]"
    lappend removed_diodes [$inst getName]
    odb::dbInst_destroy $inst
  }
}

# NETS TO REROUTE
set changed [concat $moved $added]
set touched $run_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} { utl::error FLW 504 "The edit touches clock net [$net getName]" }
}

# LEGALIZE THE MOVED AND NEW CELLS ONLY
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize $changed

# PINS UNDER HELD WIRES
# Every wire outside the touched nets keeps its place when they are rerouted. A moved cell with a pin
# under another net's Metal2, or within Metal2 spacing of it, could be reached only through that wire,
# so the cell is placed again with a blockage over the wire where it stood. Blockages are removed after
# the last round.
source eco/wire_shapes.tcl
set access_layer [[ord::get_db_tech] findLayer Metal2]
set pin_margin [$access_layer getSpacing]
set tile [expr {10 * $dbu}]
set touched_names [dict create {*}[concat {*}[lmap net $touched { list [$net getName] 1 }]]]
set held_boxes [dict create]
proc hold_box {box name} {
  global held_boxes tile
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      dict lappend held_boxes "$i $j" [list $x1 $y1 $x2 $y2 $name]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_names [$net getName]]} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind object x y
    if {$kind eq "layer"} {
      if {$object eq $access_layer} { hold_box [lrange $shape 2 5] [$net getName] }
      continue
    }
    foreach box [$object getBoxes] {
      if {[$box getTechLayer] ne $access_layer} continue
      hold_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}]] [$net getName]
    }
  }
}

# Pairs of a cell and a held box that comes within spacing of one of its signal pins.
proc pin_conflicts {cells} {
  global held_boxes tile pin_margin
  set conflicts {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set x1 [expr {[$pin xMin] - $pin_margin}]
      set y1 [expr {[$pin yMin] - $pin_margin}]
      set x2 [expr {[$pin xMax] + $pin_margin}]
      set y2 [expr {[$pin yMax] + $pin_margin}]
      for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
        for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
          if {![dict exists $held_boxes "$i $j"]} continue
          foreach box [dict get $held_boxes "$i $j"] {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} { lappend conflicts [list $inst $box] }
          }
        }
      }
    }
  }
  return [lsort -unique $conflicts]
}

set blockages {}
set replaced {}
set placement_rounds 6
for {set round 0} {$round < $placement_rounds} {incr round} {
  set conflicts [pin_conflicts $changed]
  if {![llength $conflicts]} break
  set cells {}
  foreach conflict $conflicts {
    lassign $conflict inst box
    lassign $box bx1 by1 bx2 by2
    set cell [$inst getBBox]
    set x1 [expr {max([$cell xMin], $bx1 - $pin_margin)}]
    set x2 [expr {min([$cell xMax], $bx2 + $pin_margin)}]
    if {$x2 > $x1} { lappend blockages [odb::dbBlockage_create $block $x1 [$cell yMin] $x2 [$cell yMax]] }
    lappend cells $inst
  }
  set cells [lsort -unique $cells]
  lappend replaced {*}$cells
  utl::report "revb: round $round places [llength $cells] moved cells again, away from held Metal2 over their pins"
  legalize $cells
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
set conflicts [pin_conflicts $changed]
utl::report [format "revb: %d moved cells placed again away from held wires, %d pins still near one" \
  [llength [lsort -unique $replaced]] [llength $conflicts]]
foreach conflict $conflicts {
  lassign $conflict inst box
  utl::report "revb: a pin of [$inst getName] lies near held Metal2 of [lindex $box 4]"
}
check_placement -verbose

# FILL
filler_placement $filler_cells
check_placement -verbose

# WIRES OF THE TOUCHED NETS
# Only these wires are destroyed here. eco/revb_route.tcl routes the nets in a session of its own, with
# every other wire held as it is.
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set list [open $out/revb_nets.txt w]
puts $list [join [lsort [lmap net $touched { $net getName }]] \n]
close $list
utl::report "revb: [llength $touched] nets to reroute"
global_connect

# CHANGED INSTANCES
# Counted against revision A's final database, fill aside.
set names {added {} moved {} resized {} removed {}}
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    dict lappend names added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    dict lappend names resized $name
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict lappend names moved $name
  }
}
foreach name [dict keys $base_cells] {
  if {![dict exists $present $name]} { dict lappend names removed $name }
}
set moved_pins {}
dict for {name shapes} $base_pins {
  if {[pin_shapes [$block findBTerm $name]] ne $shapes} { lappend moved_pins $name }
}

# Diodes are listed apart as well, because sign-off's netlist comparison leaves them out.
set diodes {}
foreach kind {added removed} {
  foreach name [dict get $names $kind] {
    set master [expr {$kind eq "added" ? [[[$block findInst $name] getMaster] getName] : [lindex [dict get $base_cells $name] 0]}]
    if {$master eq $antenna_diode} { lappend diodes $name }
  }
}
set total 0
set report [open $out/revb_changes.txt w]
foreach kind {added moved resized removed} {
  set count [llength [dict get $names $kind]]
  incr total $count
  utl::report "revb: $kind $count"
  puts $report "$kind $count [lsort -dictionary [dict get $names $kind]]"
}
puts $report "diodes [llength $diodes] [lsort -dictionary $diodes]"
puts $report "pins [llength $moved_pins] [lsort -dictionary $moved_pins]"

# Every change must be one that the edit made: the run buffers and tie cells that it moved, the buffers
# that it added, the diodes that it removed and the pixel pins.
set unexpected {}
set moved_names [lmap inst $moved { $inst getName }]
set added_names [lmap inst $added { $inst getName }]
foreach name [dict get $names moved] {
  if {$name ni $moved_names} { lappend unexpected "$name moved" }
}
foreach name [dict get $names resized] { lappend unexpected "$name resized" }
foreach name [dict get $names added] {
  if {$name ni $added_names} { lappend unexpected "$name added" }
}
foreach name [dict get $names removed] {
  if {$name ni $removed_diodes} { lappend unexpected "$name removed" }
}
foreach name $moved_pins {
  if {$name ni $pixel_ports} { lappend unexpected "pin $name moved" }
}
puts $report "unexpected [llength $unexpected] $unexpected"
set share [expr {double($total) / [dict size $base_cells]}]
set summary [format "changed %d of %d standard cells (%.2f%%, limit %.0f%%)" $total [dict size $base_cells] \
  [expr {100 * $share}] [expr {100 * $change_limit}]]
puts $report $summary
close $report
utl::report "revb: $summary"
if {$share > $change_limit} { utl::error FLW 502 "Revision B changes more cells than allowed: $summary" }
if {[llength $unexpected]} {
  utl::error FLW 503 "The edit changed [llength $unexpected] cells that it did not mean to: [lrange $unexpected 0 9]"
}

# The reroute reads the DEF into a session of its own, in which every other net is made special.
write_db $out/revb_edit.odb
write_def $out/revb_edit.def
