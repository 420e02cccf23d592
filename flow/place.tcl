source flow/libraries.tcl
source flow/query.tcl
set out $::env(FLOW_OUT)
read_db $out/pdn.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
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

# BANK OUTPUT REGISTERS
# Every register that captures A_DOUT is fixed on the rows just outside the halo on the macro's pin side,
# at the x of its pin. A scan flop is wider than the pin pitch, so alternate bits go to the first and the
# second row, and each row is packed where neighbours would overlap.
proc pack_row {cells row_min row_max} {
    set cells [lsort -integer -index 0 $cells]
    set packed {}
    set edge $row_min
    foreach cell $cells {
        lassign $cell x width
        set x [expr {max($x, $edge)}]
        lappend packed [lreplace $cell 0 0 $x]
        set edge [expr {$x + $width}]
    }
    set edge $row_max
    for {set i [expr {[llength $packed] - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $packed $i] x width
        set x [expr {min($x, $edge - $width)}]
        if {$x < $row_min} { error "bank output registers do not fit on the row at x [microns $row_min]" }
        lset packed $i 0 $x
        set edge $x
    }
    return $packed
}

set halo [expr {round($macro_halo * $dbu)}]
set bank_rows {}
set bank_registers 0
foreach wrapper [dict keys $macro_orientation] {
    set macro [find_macro [lindex $macro_masters [string match u_albedo* $wrapper]] $wrapper]
    set box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match {A_DOUT\[*\]} $name]} continue
        set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
        set register [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
            ![string match $wrapper.rdata* [$register getName]]} {
            error "[$macro getName]/$name does not drive a bank output register alone"
        }
        set pin [$iterm getBBox]
        lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $register]
    }
    if {![llength $pins]} { error "[$macro getName] has no A_DOUT pin" }

    # Rows on the pin side, nearest first, that span the whole macro
    set south [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
    set levels {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$south && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend levels [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$south && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend levels [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    set levels [lmap level [lrange [lsort -integer -index 0 $levels] 0 2] { lindex $level 1 }]
    if {[llength $levels] < 3} { error "fewer than three rows beside the pin edge of [$macro getName]" }
    dict set bank_rows $wrapper $levels

    set row_cells {{} {}}
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x pin_y register
        set row [lindex $levels [expr {$index % 2}]]
        set row_x [[$row getBBox] xMin]
        set master [$register getMaster]
        set data [[$master findMTerm D] getBBox]
        set x [expr {$pin_x - ([$data xMin] + [$data xMax]) / 2}]
        set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
        lset row_cells [expr {$index % 2}] end+1 [list $x [$master getWidth] $register]
        incr index
    }
    foreach row [lrange $levels 0 1] cells $row_cells {
        foreach cell [pack_row $cells [[$row getBBox] xMin] [[$row getBBox] xMax]] {
            lassign $cell x width register
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            incr bank_registers
        }
    }
    puts [format "Bank output registers of %s: %d on the %s side, rows at y %.2f and %.2f" [$macro getName] \
        [llength $pins] [expr {$south ? "south" : "north"}] [microns [[[lindex $levels 0] getBBox] yMin]] \
        [microns [[[lindex $levels 1] getBBox] yMin]]]
}
puts "Bank output registers fixed: $bank_registers"

# CORE RESET SOURCE
# The core reset clears pix_valid, so its fall is a clocked path from the synchronizer's last stage to
# the pixel pins, within the pixel bus budget. Both synchronizer stages and the test-mode select that
# drives core_reset_n are fixed side by side on one row, reset_source_fraction of the way from the
# core_rst_n pin to the pixel port registers. The clear then starts near the port, and the pin's path
# in test mode, through the select to the far end of the tree, stays as long as before. Left to the
# placer, the three cells sat at the west edge beside the closed flags, 1.6 mm from the port.
set reset_source_fraction 0.5
set reset_select ""
foreach iterm [[$block findNet core_reset_n] getITerms] {
    if {[$iterm isOutputSignal]} { set reset_select [$iterm getInst] }
}
if {$reset_select eq ""} { error "core_reset_n has no driver" }
set reset_stages [lsort [lmap inst [$block getInsts] {
    if {[string match u_reset_control.u_core_reset_sync.* [$inst getName]]} { $inst getName } else continue
}]]
if {[llength $reset_stages] != 2} { error "expected two core reset synchronizer stages, found: $reset_stages" }
set reset_source [concat [lmap name $reset_stages { $block findInst $name }] [list $reset_select]]
set reset_pin [[$block findBTerm core_rst_n] getBBox]
set port_x [expr {[tcl::mathop::+ {*}[lmap inst $port_registers { lindex [$inst getLocation] 0 }]] / [llength $port_registers]}]
set port_y [expr {[tcl::mathop::+ {*}[lmap inst $port_registers { lindex [$inst getLocation] 1 }]] / [llength $port_registers]}]
set source_x [expr {round([$reset_pin xMin] + $reset_source_fraction * ($port_x - [$reset_pin xMin]))}]
set source_y [expr {round([$reset_pin yMin] + $reset_source_fraction * ($port_y - [$reset_pin yMin]))}]
set source_width [tcl::mathop::+ {*}[lmap inst $reset_source { [$inst getMaster] getWidth }]]
set source_row ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] > $source_y || [$row_box yMax] <= $source_y} continue
    if {[$row_box xMin] > $source_x || [$row_box xMax] < $source_x + $source_width} continue
    set source_row $row
}
if {$source_row eq ""} { error "no row holds the core reset source at x [microns $source_x] y [microns $source_y]" }
set row_box [$source_row getBBox]
set x [expr {[$row_box xMin] + ($source_x - [$row_box xMin]) / $site_width * $site_width}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x + $source_width > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
        error "the core reset source at x [microns $x] overlaps the halo of [$inst getName]"
    }
}
foreach inst $reset_source {
    $inst setOrient [$source_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "Core reset source fixed at x %.1f y %.1f: %s" [microns $source_x] [microns [$row_box yMin]] \
    [join [lmap inst $reset_source { $inst getName }] {, }]]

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

# CORE RESET TREE
# The core reset leaves its test-mode bypass mux through a planned buffer tree, built like a clock tree
# but not balanced. Left to repair_design it became chains of up to 12 small buffers, whose shift-mode
# recovery path from core_rst_n used 8.3 of its 8.333 ns (run11). The loads are split in halves along
# the longer side until a group holds at most eight, each group gets a buffer at its centre, and the
# buffers are grouped the same way, level by level, up to one root buffer beside the mux.
# The pixel port registers have a branch of their own, so that the clear that lowers pix_valid takes no
# detour through the shared levels: leaves within their box, fed by a straight chain of buffers from
# beside the mux, at most reset_branch_spacing apart so that no repair buffer joins it. The mux drives
# the chain's first buffer and the root; from the root alone, the chain met the root net's own repair
# buffers (two more stages).
set reset_net_name core_reset_n
set reset_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_trunk_buffer sg13g2_buf_8
set reset_root_buffer sg13g2_buf_16
set reset_branch_buffer sg13g2_buf_8
set reset_branch_spacing 280.0

proc split_group {items size} {
    set count [expr {int(ceil([llength $items] / double($size)))}]
    if {$count <= 1} { return [list $items] }
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set cut [expr {int(round([llength $items] * double($count / 2) / $count))}]
    return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_group [lrange $sorted $cut end] $size]]
}

proc reset_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set reset_net [$block findNet $reset_net_name]
if {$reset_net eq "NULL"} { error "no net $reset_net_name" }
set reset_driver ""
set items {}
set pixel_items {}
foreach iterm [$reset_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} { set reset_driver [list $x $y]; continue }
    if {[string match u_pixel_port.* [[$iterm getInst] getName]]} {
        lappend pixel_items [list $x $y $iterm]
    } else {
        lappend items [list $x $y $iterm]
    }
}
if {$reset_driver eq ""} { error "$reset_net_name has no driver" }
if {![llength $pixel_items]} { error "no pixel port register on $reset_net_name" }

# Pixel port branch, from the leaves back to the root
set pixel_leaves {}
set index 0
foreach group [split_group $pixel_items $reset_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set buffer [reset_buffer $reset_leaf_buffer reset_pixel_leaf_[incr index] $x $y]
    foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect [[$buffer findITerm X] getNet]
    }
    lappend pixel_leaves [list $x $y [$buffer findITerm A]]
}
if {[llength $pixel_leaves] > $reset_fanout} { error "[llength $pixel_leaves] pixel port leaves for one branch buffer" }
set end_x [expr {round([tcl::mathop::+ {*}[lmap item $pixel_leaves { lindex $item 0 }]] / double([llength $pixel_leaves]))}]
set end_y [expr {round([tcl::mathop::+ {*}[lmap item $pixel_leaves { lindex $item 1 }]] / double([llength $pixel_leaves]))}]
lassign $reset_driver start_x start_y
set branch_length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set branch_count [expr {max(1, int(ceil($branch_length / ($reset_branch_spacing * $dbu))))}]
set loads $pixel_leaves
for {set step $branch_count} {$step >= 0} {incr step -1} {
    set x [expr {round($start_x + ($end_x - $start_x) * double($step) / $branch_count)}]
    set y [expr {round($start_y + ($end_y - $start_y) * double($step) / $branch_count)}]
    set buffer [reset_buffer $reset_branch_buffer reset_pixel_branch_$step $x $y]
    foreach item $loads { [lindex $item 2] connect [[$buffer findITerm X] getNet] }
    set loads [list [list $x $y [$buffer findITerm A]]]
}
set pixel_branch [lindex $loads 0]
puts [format "Pixel port reset branch: %d buffers over %.1f um, %d leaves for %d registers" [expr {$branch_count + 1}] \
    [microns $branch_length] [llength $pixel_leaves] [llength $pixel_items]]

# Shared tree
set level 0
set level_counts {}
while {[llength $items] > $reset_fanout} {
    incr level
    set buffer_master [expr {$level == 1 ? $reset_leaf_buffer : $reset_trunk_buffer}]
    set next {}
    set index 0
    foreach group [split_group $items $reset_fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set buffer [reset_buffer $buffer_master reset_tree_${level}_[incr index] $x $y]
        set buffer_net [[$buffer findITerm X] getNet]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $buffer_net
        }
        lappend next [list $x $y [$buffer findITerm A]]
    }
    lappend level_counts $index
    set items $next
}
set root [reset_buffer $reset_root_buffer reset_tree_root {*}$reset_driver]
[$root findITerm A] connect $reset_net
[lindex $pixel_branch 2] connect $reset_net
foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect [[$root findITerm X] getNet]
}
puts "Core reset tree: root and [llength $level_counts] levels of [join [lreverse $level_counts] {, }] buffers"

# TIE CELLS
# The resizer gives every tied pin a cell of its own beside it and ignores -max_fanout. Most low ties are
# scan inputs that stitching frees again.
repair_tie_fanout -max_fanout 8 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -max_fanout 8 [lindex $tie_low 0]/[lindex $tie_low 1]

# SHARED CLEAR TIES
# Flops without a reset hold their clear high, each from the resizer's own tie cell. Those cells go, and
# the pins are split in halves along the longer side, as for the reset tree, until a group holds at most
# eight pins within tie_share_distance of its centre. Each group gets one cell at its centre.
proc group_span {group} {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $group])}]
    set span 0
    foreach x $xs y $ys { set span [expr {max($span, abs($x - $cx) + abs($y - $cy))}] }
    return [list [expr {round($cx)}] [expr {round($cy)}] $span]
}

proc tie_groups {items size reach} {
    set groups {}
    foreach group [split_group $items $size] {
        lassign [group_span $group] x y span
        if {$span > $reach && [llength $group] > 1} {
            lappend groups {*}[tie_groups $group [expr {([llength $group] + 1) / 2}] $reach]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set clear_pins {}
set old_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_high 0]} continue
    set net [[$inst findITerm [lindex $tie_high 1]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "RESET_B" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        lappend clear_pins [list $x $y $iterm]
        $iterm disconnect
    }
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr old_ties
    }
}
set reach [expr {round($tie_share_distance * $dbu)}]
set tie_count 0
foreach group [tie_groups $clear_pins $tie_fanout $reach] {
    lassign [group_span $group] x y span
    set name clear_tie_[incr tie_count]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [lindex $tie_high 1]] connect $net
    foreach item $group {
        [lindex $item 2] connect $net
    }
    $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y - [$tie_master getHeight] / 2}]
    $tie setPlacementStatus PLACED
}
puts [format "Shared clear ties: %d cells for %d clear pins, in place of %d" $tie_count [llength $clear_pins] $old_ties]

# SRAM TIE CELLS
# The 1,272 tie cells of the SRAM mask and BIST pins would crowd the register rows. They are replaced by
# one tie cell for up to eight neighbouring pins of one value, on the third row out from the halo.
set sram_ties 0
dict for {wrapper levels} $bank_rows {
    set macro [find_macro [lindex $macro_masters [string match u_albedo* $wrapper]] $wrapper]
    set tied {}
    set old_ties {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || [[$driver getMaster] getName] ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
        set pin [$iterm getBBox]
        dict lappend tied [[$driver getMaster] getName] [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
        dict set old_ties $driver $net
        $iterm disconnect
    }
    dict for {tie net} $old_ties {
        if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }

    set row [lindex $levels 2]
    dict for {master_name pins} $tied {
        set master [[ord::get_db] findMaster $master_name]
        set high [expr {$master_name eq [lindex $tie_high 0]}]
        set output [expr {$high ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $sram_tie_fanout} {
            set group [lrange $pins $first [expr {$first + $sram_tie_fanout - 1}]]
            # Flat names without a dot, and a net name of its own: a dot or a shared name breaks the SPEF
            # that finish writes and reads back.
            set name sram_tie_[expr {$high ? "high" : "low"}]_[incr sram_ties]
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $output] connect $net
            foreach pin $group { [lindex $pin 1] connect $net }
            set center [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2 - [$master getWidth] / 2}]
            set row_x [[$row getBBox] xMin]
            $tie setOrient [$row getOrient]
            $tie setLocation [expr {$row_x + ($center - $row_x) / $site_width * $site_width}] [[$row getBBox] yMin]
            $tie setPlacementStatus PLACED
        }
    }
}
puts "SRAM tie cells after grouping: $sram_ties"

# PORT BUFFERS AND REPAIR
# The mode's case analysis is lifted for repair, because the resizer leaves a constant net alone and the scan
# enable and test mode nets must still be buffered. Timing is reported from a fresh session.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $place_max_wire_length -slew_margin $place_slew_margin -cap_margin $place_cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area
write_db $out/place.odb
write_def $out/place.def
