# Usage: openroad -no_init -exit scripts/check_lef.tcl, with CHECK_LEF, CHECK_DB and CHECK_PIXEL_HALF
# (north for revision A, south for revision B) set, and CHECK_REPORT optionally naming a pin table to write
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pixel_half $::env(CHECK_PIXEL_HALF)
if {$pixel_half ni {north south}} { error "CHECK_PIXEL_HALF must be north or south" }
set failures {}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# PORT TABLE
# Rows of the list-table under the Ports heading: name first, width third.
set file [open doc/interface.rst]
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines Ports]
set ports {}
set widths {}
foreach line [lrange $lines $start+2 end] {
    if {[regexp {^-+$} $line]} break
    if {[regexp {^   \* - ``(\w+)``$} $line -> name]} {
        lappend ports $name
        set column 0
    } elseif {[regexp {^     - ?(.*)$} $line -> value] && [llength $ports] && [incr column] == 2} {
        dict set widths [lindex $ports end] $value
    }
}
if {$start < 0 || [llength $ports] < 2} { error "no port table in doc/interface.rst" }
set bits {}
set port_of {}
foreach name $ports {
    set width [dict get $widths $name]
    if {![string is integer -strict $width] || $width < 1} { error "doc/interface.rst: $name has width '$width'" }
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        set pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
        lappend bits $pin
        dict set port_of $pin $name
    }
}

# LEF
set lef_file [open $::env(CHECK_LEF)]
set lef_text [read $lef_file]
close $lef_file
read_lef -library $::env(CHECK_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} { error "$::env(CHECK_LEF) has no macro [$block getName]" }

# OUTLINE
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
puts [format "outline: LEF %.3f x %.3f um, database die %.3f x %.3f um" \
    [microns [$master getWidth]] [microns [$master getHeight]] [microns $width] [microns $height]]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend failures "the LEF outline is not the die"
}
if {[$master getType] ne "BLOCK"} { lappend failures "the macro is of class [$master getType], not BLOCK" }
set origin [$master getOrigin]
if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} { lappend failures "the macro's origin is not 0 0" }

# PIN SHAPES
# Each pin's shapes must be the database's, moved to the die's lower left corner.
proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc database_shapes {bterm} {
    set die [$::block getDieArea]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    return [lsort $shapes]
}

proc side_of {shape} {
    lassign $shape layer x0 y0 x1 y1
    set sides {}
    if {$x0 == 0} { lappend sides west }
    if {$x1 == $::width} { lappend sides east }
    if {$y0 == 0} { lappend sides south }
    if {$y1 == $::height} { lappend sides north }
    return $sides
}

# SIGNAL PINS
# Sides follow the specification: ingress west, pixel bus east on the revision's half, the rest south.
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set rows {}
foreach pin $bits {
    set mterm [$master findMTerm $pin]
    set bterm [$block findBTerm $pin]
    if {$mterm eq "NULL"} { lappend failures "$pin is missing from the LEF"; continue }
    if {$bterm eq "NULL"} { lappend failures "$pin is missing from the database"; continue }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend failures "$pin is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
    }
    set shapes [lef_shapes $mterm]
    if {$shapes ne [database_shapes $bterm]} { lappend failures "$pin: LEF shapes $shapes are not the database's" }
    if {[llength $shapes] != 1} { lappend failures "$pin has [llength $shapes] shapes"; continue }
    set shape [lindex $shapes 0]
    lassign $shape layer x0 y0 x1 y1
    set side [side_of $shape]
    set port [dict get $port_of $pin]
    switch -glob $port {
        in_* { set wanted west }
        pix_* { set wanted east }
        default { set wanted south }
    }
    if {$layer ni $signal_layers} { lappend failures "$pin is on $layer" }
    if {$side ne $wanted} { lappend failures "$pin is on side '$side', not $wanted" }
    set along [expr {$side in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    if {$wanted eq "east" && ($along > $height / 2.0) != ($pixel_half eq "north")} {
        lappend failures [format "%s at y = %.3f um is not on the %s half of the east edge" $pin [microns $along] $pixel_half]
    }
    dict lappend rows $port [list $layer $side [microns $along]]
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $bits} {
        lappend failures "the LEF has a pin [$mterm getName] that the port table does not list"
    }
}

# SUPPLY PINS
# VDD and VSS are the TopMetal1 straps, as pins. Nothing of the block is on TopMetal2.
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend failures "supply pin $name is missing from the LEF"; continue }
    if {[$mterm getSigType] ne $type} { lappend failures "$name is of use [$mterm getSigType], not $type" }
    set shapes [lef_shapes $mterm]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$layers ne "TopMetal1"} { lappend failures "$name has shapes on $layers, not only TopMetal1" }
    if {$shapes ne [database_shapes [$block findBTerm $name]]} { lappend failures "$name: LEF shapes are not the database's" }
    puts [format "supply %s: %d TopMetal1 shapes" $name [llength $shapes]]
}
set obstructed {}
foreach box [$master getObstructions] { dict incr obstructed [[$box getTechLayer] getName] }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructed $layer]} { lappend failures "no obstruction on $layer" }
}
foreach layer [dict keys $obstructed] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} && ![string match Via* $layer] && $layer ne "TopVia1"} {
        lappend failures "obstruction on $layer, which belongs to the chip"
    }
}
puts "obstructions: [lsort [dict keys $obstructed]]"

# PIN ORDER
# The LEF's PIN statements follow the port table, each bus from its highest bit, then the supplies.
set order [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $lef_text]
set order [lmap {line name} $order { set name }]
set supplies [lrange $order [llength $bits] end]
if {[lrange $order 0 [llength $bits]-1] ne $bits || [lsort $supplies] ne {VDD VSS}} {
    for {set index 0} {$index < [llength $bits]} {incr index} {
        if {[lindex $order $index] ne [lindex $bits $index]} break
    }
    lappend failures "pin order differs from the port table at position [expr {$index + 1}]: [lindex $order $index], expected [lindex $bits $index]"
}

# PIN TABLE
set table {}
foreach port $ports {
    if {![dict exists $rows $port]} continue
    set entries [dict get $rows $port]
    set positions [lmap entry $entries { lindex $entry 2 }]
    lappend table [format "%-14s %3d  %-9s %-6s %9.3f %9.3f" $port [llength $entries] \
        [join [lsort -unique [lmap entry $entries { lindex $entry 0 }]] ,] \
        [join [lsort -unique [lmap entry $entries { lindex $entry 1 }]] ,] \
        [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
set heading [format "%-14s %3s  %-9s %-6s %9s %9s" port pins layer side from_um to_um]
puts $heading
puts [join $table \n]
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set file [open $::env(CHECK_REPORT) w]
    puts $file [format "die %.3f x %.3f um" [microns $width] [microns $height]]
    puts $file $heading
    puts $file [join $table \n]
    close $file
}

if {[llength $failures]} {
    foreach failure $failures { puts "check_lef: FAIL $failure" }
    exit 1
}
puts "check_lef: PASS [llength $bits] signal pins and 2 supply pins of $::env(CHECK_LEF) match $::env(CHECK_DB)"
