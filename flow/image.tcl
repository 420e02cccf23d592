read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set shapes [open $::env(FLOW_SHAPES) w]
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $shapes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { puts $shapes "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
}
foreach term [$block getBTerms] {
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    if {$kind eq "supply"} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { puts $shapes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
    }
}
close $shapes
