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
# The registers that drive the pixel bus are fenced at mid-height west of the A1/A2 pair, within reach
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

set north_box [[find_macro [lindex $macro_masters 1] u_albedo_bank1] getBBox]
set south_box [[find_macro [lindex $macro_masters 1] u_albedo_bank2] getBBox]
set dbu [$block getDbUnitsPerMicron]
set fence_x1 [expr {[$north_box xMin] - round($macro_halo * $dbu)}]
set fence_x0 [expr {$fence_x1 - round($port_register_box * $dbu)}]
set fence_center [expr {([$north_box yMin] + [$south_box yMax]) / 2}]
set fence_y0 [expr {$fence_center - round($port_register_box * $dbu / 2)}]
set fence_y1 [expr {$fence_center + round($port_register_box * $dbu / 2)}]
set region [odb::dbRegion_create $block pixel_port_registers]
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region pixel_port_registers]
foreach inst $port_registers { $group addInst $inst }
puts [format "Pixel port fence (%.1f %.1f) (%.1f %.1f)" [microns $fence_x0] [microns $fence_y0] \
    [microns $fence_x1] [microns $fence_y1]]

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

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report [open $out/place_timing.txt w]
foreach clock {core_clk fabric_clk} {
    set worst 0.0
    set total 0.0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set capture [get_property $path_end endpoint_clock]
        if {$capture eq "NULL" || [get_name $capture] ne $clock} continue
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts $report [format "%s setup WNS %.3f ns TNS %.3f ns" $clock $worst $total]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $out/place_paths.txt
report_design_area
write_db $out/place.odb
write_def $out/place.def
