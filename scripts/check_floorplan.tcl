source flow/libraries.tcl
source flow/query.tcl
read_db $::env(FLOW_DB)
read_sdc constraints/puffin_ptr_func.sdc
# Revision B (REVISION=B) is an ECO on revision A's database, so its floorplan is revision A's (FLOORPLAN_DB).
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision ni {A B}} { error "REVISION is $revision, not A or B" }
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) :
    [file join [file dirname $::env(FLOW_DB)] floorplan.odb]}]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# OUTLINE
# The core is the frozen one and the die is 1.6 times as wide as it is tall.
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
puts [format "outline: die %.2f x %.2f um (%.0f um2, %.4f:1), core %.2f x %.2f um (%.0f um2)" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    $core_width $core_height [expr {$core_width * $core_height}]]
if {abs($core_width - $frozen_core_width) > 0.001 || abs($core_height - $frozen_core_height) > 0.001} {
    lappend failures [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" $core_width $core_height \
        $frozen_core_width $frozen_core_height]
}
if {abs($die_width / $die_height - $die_aspect_ratio) > 0.005} {
    lappend failures [format "die aspect ratio %.4f is not %.2f" [expr {$die_width / $die_height}] $die_aspect_ratio]
}

# UTILIZATION
# The starting figure counts the cells of the netlist that entered floorplanning, and the macros, over the core.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] { set start_area [expr {$start_area + [box_area [$inst getBBox]]}] }
set start_utilization [expr {$start_area / [box_area [$start_block getCoreArea]]}]
set placed_area 0.0
foreach inst [$block getInsts] { set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}] }
set placed_utilization [expr {$placed_area / [box_area $core]}]
puts [format "utilization: starting %.4f, placed %.4f" $start_utilization $placed_utilization]
# The outline was sized at RTL freeze for 53%, and a netlist that starts above that no longer fits the
# frozen floorplan. A smaller netlist starts lower in the same outline (doc/plan.rst, Floorplan).
if {round(100 * $start_utilization) > round(100 * $utilization)} {
    lappend failures [format "starting utilization %.4f is above the frozen outline's %.2f" $start_utilization $utilization]
}
if {[$core xMin] != [[$start_block getCoreArea] xMin] || [$core xMax] != [[$start_block getCoreArea] xMax] ||
    [$core yMin] != [[$start_block getCoreArea] yMin] || [$core yMax] != [[$start_block getCoreArea] yMax]} {
    lappend failures "the core changed after floorplanning"
}

# MACROS AND KEEP-OUTS
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach {wrapper orient} $macro_orientation {
    set master [lindex $macro_masters [string match u_albedo* $wrapper]]
    if {[catch { find_macro $master $wrapper } inst]} { lappend failures $inst; continue }
    dict set macro_boxes $wrapper [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro [$inst getName] is [$inst getOrient], only R0 and MX keep the pins along a row" }
    if {[$inst getOrient] ne $orient} { lappend failures "macro [$inst getName] is [$inst getOrient], drawn $orient" }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict for {wrapper box} $macro_boxes {
        if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
            [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
            incr intruders
            if {$intruders <= 5} { lappend failures "cell [$inst getName] is inside the keep-out of $wrapper" }
        }
    }
}
puts "keep-outs: $intruders cells within $macro_halo um of a macro"

# PINS
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set boxes {}
    foreach pin [$term getBPins] { foreach box [$pin getBoxes] { lappend boxes $box } }
    return [lindex $boxes 0]
}

set signal_layer_names {Metal2 Metal3 Metal4 Metal5}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layer_names} {
                lappend failures "pin [$term getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set ingress_y {}
foreach name [ports_like in_*] {
    set box [pin_box $name]
    if {[$box xMin] != [$die xMin]} { lappend failures "ingress pin $name is not on the west edge" }
    lappend ingress_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ingress_center [expr {([tcl::mathfunc::min {*}$ingress_y] + [tcl::mathfunc::max {*}$ingress_y]) / 2}]
if {abs($ingress_center - $middle) > 0.02 * ([$die yMax] - [$die yMin])} { lappend failures "ingress pins are not centred on the west edge" }

if {$revision eq "A"} {
    set channel_north_bottom [[dict get $macro_boxes u_albedo_bank1] yMax]
    set channel_north_top [[dict get $macro_boxes u_albedo_bank0] yMin]
    foreach name [ports_like pix_*] {
        set box [pin_box $name]
        if {[$box xMax] != [$die xMax]} { lappend failures "pixel pin $name is not on the east edge" }
        if {[$box yMin] < $middle} { lappend failures "pixel pin $name is not on the north half" }
        if {[$box yMin] < $channel_north_bottom || [$box yMax] > $channel_north_top} {
            lappend failures "pixel pin $name is not at channel chN"
        }
    }
} else {
    set channel_south_bottom [[dict get $macro_boxes u_albedo_bank3] yMax]
    set channel_south_top [[dict get $macro_boxes u_albedo_bank2] yMin]
    foreach name [ports_like pix_*] {
        set box [pin_box $name]
        if {[$box xMax] != [$die xMax]} { lappend failures "pixel pin $name is not on the east edge" }
        if {[$box yMax] > $middle} { lappend failures "pixel pin $name is not on the south half" }
        if {[$box yMin] < $channel_south_bottom || [$box yMax] > $channel_south_top} {
            lappend failures "pixel pin $name is not at channel chS"
        }
    }

    # Revision B keeps revision A's pin order, pix_data from bit 0 upward and pix_valid last, south to north.
    set order [lmap entry [lsort -integer -index 1 [lmap name [ports_like pix_*] { list $name [[pin_box $name] yMin] }]] {
        lindex $entry 0
    }]
    if {$order ne [concat [ports_like {pix_data*}] [ports_like pix_valid]]} {
        lappend failures "pixel pins are not in revision A's order: [lrange $order 0 3] ..."
    }
}
puts "pixel pins: revision $revision"

set gap_west [[dict get $macro_boxes u_elev_bank2] xMax]
set gap_east [[dict get $macro_boxes u_elev_bank3] xMin]
foreach name [concat [ports_like *_clk] [ports_like *_rst_n] [ports_like scan_*] [ports_like test_mode]] {
    set box [pin_box $name]
    if {[$box yMin] != [$die yMin]} { lappend failures "pin $name is not on the south edge" }
    if {[string match *_clk $name] || [string match *_rst_n $name]} {
        if {[$box xMin] < $gap_west || [$box xMax] > $gap_east} { lappend failures "pin $name is not in the E2/E3 gap" }
    }
}

# PIXEL PORT REGISTERS
# Each register that drives the pixel bus lies west of the A1/A2 pair and between the two macros' outer edges.
set pair_top [[dict get $macro_boxes u_albedo_bank1] yMax]
set pair_bottom [[dict get $macro_boxes u_albedo_bank2] yMin]
set pair_west [[dict get $macro_boxes u_albedo_bank1] xMin]
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set port_registers 0
foreach name [ports_like pix_*] {
    set register [driver_through_buffers [[$block findBTerm $name] getNet]]
    if {$register ne "" && [string match *u_pixel_port* [$register getName]]} {
        set box [$register getBBox]
        incr port_registers
        if {[$box yMin] < $pair_bottom || [$box yMax] > $pair_top || [$box xMax] > $pair_west ||
            [$box xMin] < $pair_west - 2 * $halo - round($port_register_box * [$block getDbUnitsPerMicron])} {
            lappend failures "pixel port register [$register getName] is not beside the A1/A2 pair"
        }
    }
}
if {!$port_registers} { lappend failures "no pixel port register drives the pixel bus" }
puts "pixel port registers: $port_registers beside the A1/A2 pair"

# BANK OUTPUT REGISTERS
# Every A_DOUT pin drives the D pin of one register of its own bank, with no cell between, and the two
# pins are within reach (Manhattan distance). Every other input pin of a macro has a driver.
set reach [expr {$bank_register_reach * [$block getDbUnitsPerMicron]}]
set bank_registers 0
set farthest 0
set detached 0
set distant 0
set undriven 0
dict for {wrapper box} $macro_boxes {
    set macro [find_macro [lindex $macro_masters [string match u_albedo* $wrapper]] $wrapper]
    foreach iterm [$macro getITerms] {
        set name [$macro getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]]} {
            set loads [expr {$net eq "NULL" ? {} : [lsearch -all -inline -not [$net getITerms] $iterm]}]
            set register [expr {[llength $loads] ? [[lindex $loads 0] getInst] : "NULL"}]
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
                ![string match $wrapper.rdata* [$register getName]]} {
                if {[incr detached] <= 5} { lappend failures "$name does not drive a bank output register alone" }
                continue
            }
            set pin [$iterm getBBox]
            set data [[lindex $loads 0] getBBox]
            set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$data xMin] - [$data xMax]) / 2.0) +
                abs(([$pin yMin] + [$pin yMax] - [$data yMin] - [$data yMax]) / 2.0)}]
            set farthest [expr {max($farthest, $distance)}]
            incr bank_registers
            if {$distance > $reach && [incr distant] <= 5} {
                lappend failures [format "bank output register %s is %.1f um from %s" [$register getName] [microns $distance] $name]
            }
        } elseif {[$iterm isInputSignal]} {
            set driven 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driven 1 } }
                foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { set driven 1 } }
            }
            if {!$driven && [incr undriven] <= 5} { lappend failures "SRAM input $name has no driver" }
        }
    }
}
if {!$bank_registers} { lappend failures "no bank output register found" }
puts [format "bank output registers: %d alone on their A_DOUT pin, %d not, %d beyond %.0f um, farthest %.1f um" \
    $bank_registers $detached $distant $bank_register_reach [microns $farthest]]
puts "SRAM inputs without a driver: $undriven"

# SCAN
# Before stitching, every register must be a scan flop of one domain, and the chain plan must give
# chain 0 to the fabric domain and chains 1 to 7 to the core domain.
set domain_count {}
set seen {}
foreach clock {core_clk fabric_clk} {
    set count 0
    foreach inst [all_registers -clock $clock -cells] {
        set name [get_full_name $inst]
        set master [get_property [get_property $inst liberty_cell] name]
        if {[dict exists $seen $name]} { lappend failures "register $name is clocked by two domains" }
        dict set seen $name 1
        if {![string match sg13g2_sdf* $master] && ![[[$block findInst $name] getMaster] isBlock]} {
            lappend failures "register $name is $master, not a scan flop"
        } elseif {[string match sg13g2_sdf* $master]} {
            incr count
        }
    }
    dict set domain_count $clock $count
}
set all_flops [llength [all_registers -cells -edge_triggered]]
if {[dict size $seen] != $all_flops} { lappend failures "[expr {$all_flops - [dict size $seen]}] registers belong to no clock domain" }
if {$scan_chains != 8 || [dict size $scan_chain_clock] != 8} { lappend failures "the plan has [dict size $scan_chain_clock] chains, not 8" }
if {[dict get $scan_chain_clock 0] ne "fabric_clk"} { lappend failures "chain 0 is not the fabric chain" }
set core_chains 0
dict for {chain clock} $scan_chain_clock {
    if {$chain > 0 && $clock ne "core_clk"} { lappend failures "chain $chain is not a core chain" }
    if {$clock eq "core_clk"} { incr core_chains }
}
if {[llength [ports_like scan_in*]] != $scan_chains || [llength [ports_like scan_out*]] != $scan_chains} {
    lappend failures "scan ports do not match $scan_chains chains"
}
set core_length [expr {([dict get $domain_count core_clk] + $core_chains - 1) / $core_chains}]
puts [format "scan: %d core flops on %d chains of up to %d, %d fabric flops on chain 0" \
    [dict get $domain_count core_clk] $core_chains $core_length [dict get $domain_count fabric_clk]]

# ROUTING LAYERS
if {$max_routing_layer ne "Metal5" || [lindex [split $signal_layers -] end] ne "Metal5"} {
    lappend failures "signals are routed up to $max_routing_layer ($signal_layers), not Metal5"
}
set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} { lappend failures "supply wire of [$net getName] on $layer" }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend failures "supply pin [$term getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach blockage [$block getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] eq "TopMetal2"} { lappend failures "obstruction on TopMetal2" }
}

# VERDICT
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] floorplan and scan checks failed on $::env(FLOW_DB)" }
puts "Floorplan and scan checks pass on $::env(FLOW_DB)"
