source flow/libraries.tcl
source flow/query.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS MATCH
# A timer warning while the SDC is read, such as a name that matches nothing, fails.
set sdc $::env(FLOW_SDC)
set messages ""
if {[catch { tee -variable messages -quiet [list read_sdc $sdc] } error]} { lappend failures "$sdc stops: $error" }
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} { lappend failures "$sdc: $line" }
}

# UNCONSTRAINED ENDPOINTS
tee -variable messages -quiet {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $messages] ne ""} { lappend failures "check_setup: [string trim $messages]" }
tee -variable messages -quiet { check_setup -verbose -no_input_delay }
foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    set port [string trim $line]
    if {$port ni $asynchronous_inputs} { lappend failures "input $port has no input delay" }
}

# MACROS
# Every macro is placed and fixed, on the manufacturing grid, inside the core, clear of every other macro
# and in the orientation of the floorplan drawing.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
foreach {wrapper orient} $macro_orientation {
    set master [lindex $macro_masters [string match u_albedo* $wrapper]]
    if {[catch { find_macro $master $wrapper } inst]} { lappend failures $inst; continue }
    if {[$inst getOrient] ne $orient} { lappend failures "macro [$inst getName] is [$inst getOrient], drawn $orient" }
}
if {[llength $macros] != 8} { lappend failures "found [llength $macros] macros, expected 8" }
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { lappend failures "power grid $net: $message" }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$unconnected > 10} { lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected" }

# VERDICT
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] flow checks failed on $::env(FLOW_DB) with $sdc" }
puts "Flow checks pass on $::env(FLOW_DB) with $sdc"
