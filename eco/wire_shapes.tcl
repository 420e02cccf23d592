# Shapes of a regular wire: {layer LAYER X1 Y1 X2 Y2} for a segment or a patch, {tech_via VIA X Y} or
# {via VIA X Y} for a via at its origin. Segment boxes come from the database. A patch is given as offsets
# to the point ahead of it, which the decoder cannot return in Tcl, so they are read from the wire's data.
set wire_decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  global wire_decoder
  set shapes {}
  $wire_decoder begin $wire
  set in_path 0
  while {[set opcode [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$wire_decoder getJunctionId]
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set in_path 0
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$in_path} {
          set box [[$wire getShape $id] getBox]
          lappend shapes [list layer [$wire_decoder getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set in_path 1
      } $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list tech_via [$wire_decoder getTechVia] {*}[$wire_decoder getPoint]]
      } $odb::dbWireDecoder_VIA {
        lappend shapes [list via [$wire_decoder getVia] {*}[$wire_decoder getPoint]]
      } $odb::dbWireDecoder_RECT {
        lassign [$wire_decoder getPoint] x y
        lassign [lmap index {0 1 2 3} { $wire getData [expr {$id + $index}] }] left bottom right top
        lappend shapes [list layer [$wire_decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } default {
        utl::error FLW 521 "Wire of [[$wire getNet] getName] has opcode $opcode, which is not read here."
      }
  }
  return $shapes
}
