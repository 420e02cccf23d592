source flow/libraries.tcl
source flow/query.tcl
set out $::env(FLOW_OUT)
read_db $out/pdn.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
set block [ord::get_db_block]

# PIXEL PORT REGISTERS
# The registers that drive the pixel bus sit at mid-height west of the A1/A2 pair, within reach
# of both the north and the south half of the east edge. Bits that synthesis found constant have no register.
set port_registers {}
set constant_bits {}
foreach term [$block getBTerms] {
    if {![string match pix_* [$term getName]]} continue
    set driver ""
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match *u_pixel_port* [$driver getName]]} {
        lappend port_registers $driver
    } elseif {$driver ne "" && [regexp {sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
        lappend constant_bits [$term getName]
    } else {
        error "pixel port [$term getName] is not driven by a register of u_pixel_port"
    }
}
puts "Pixel port registers: [llength $port_registers], constant bits: [lsort -dictionary $constant_bits]"

# The registers are placed row by row from the top of a box just west of the A1/A2 halo, centred between
# the two macros, and fixed before global placement, so that the placer draws their fan-in towards them.
set north_box [[find_macro [lindex $macro_masters 1] u_albedo_bank1] getBBox]
set south_box [[find_macro [lindex $macro_masters 1] u_albedo_bank2] getBBox]
set dbu [$block getDbUnitsPerMicron]
set core_west [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set box_east [expr {$core_west + ([$north_box xMin] - round($macro_halo * $dbu) - $core_west) / $site_width * $site_width}]
set box_west [expr {$box_east - round($port_register_box * $dbu)}]
set box_top [expr {([$north_box yMin] + [$south_box yMax]) / 2 + round($port_register_box * $dbu / 2)}]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set x $box_west
set placed 0
foreach entry $rows {
    lassign $entry row_y row
    if {$row_y + [[$row getBBox] dy] > $box_top || $placed == [llength $port_registers]} continue
    if {[[$row getBBox] xMin] > $box_west || [[$row getBBox] xMax] < $box_east} continue
    set x [expr {[[$row getBBox] xMin] + (($box_west - [[$row getBBox] xMin] + $site_width - 1) / $site_width) * $site_width}]
    while {$placed < [llength $port_registers]} {
        set inst [lindex $port_registers $placed]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $box_east} break
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        incr placed
    }
}
if {$placed != [llength $port_registers]} { error "placed $placed of [llength $port_registers] pixel port registers" }
puts [format "Pixel port registers fixed west of x %.1f from y %.1f down" [microns $box_east] [microns $box_top]]

# GLOBAL PLACEMENT
# The placer's own buffering stops on the reset and scan enable nets (RSZ-2008, wire step options empty), so
# nets with more loads than the limit are kept out of it and left to repair_design.
set high_fanout_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > $high_fanout_limit} { lappend high_fanout_nets $net }
}
puts "High-fanout nets kept from the placer's buffering: [join [lmap net $high_fanout_nets { $net getName }]]"
foreach net $high_fanout_nets { $net setDoNotTouch 1 }
global_placement -timing_driven -routability_driven -density $place_density
foreach net $high_fanout_nets { $net setDoNotTouch 0 }
write_db $out/global_place.odb

# TIE CELLS
# One tie cell per eight loads, placed beside them. Flops without a reset hold their clear high from a tie
# cell, so the high tie alone would otherwise have thousands of loads.
repair_tie_fanout -max_fanout 8 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -max_fanout 8 [lindex $tie_low 0]/[lindex $tie_low 1]

# PORT BUFFERS AND REPAIR
# The mode's case analysis is lifted for repair, because the resizer leaves a constant net alone and the scan
# enable and test mode nets must still be buffered. Timing is reported from a fresh session.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area
write_db $out/place.odb
write_def $out/place.def
