# Usage: openroad -no_init -exit scripts/check_utilization.tcl, with FLOORPLAN_DB and FINAL_DB set
source flow/settings.tcl
set target $utilization
set tolerance 0.005
set physical_only {sg13g2_fill_* sg13g2_decap_*}

# Standard cells and macros over the core, fill left out.
proc utilization {path} {
  global physical_only
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[llength [lmap pattern $physical_only { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$cells == 0 || $core_area <= 0} { error "$path holds no cells or no core" }
  return [list [expr {$area / $core_area}] $core_area $cells]
}

set failures 0
lassign [utilization $::env(FLOORPLAN_DB)] start start_core start_cells
lassign [utilization $::env(FINAL_DB)] final final_core final_cells
puts [format "floorplan: %d instances, core %.0f um2, utilization %.2f%%" $start_cells $start_core [expr {100 * $start}]]
puts [format "final:     %d instances, core %.0f um2, utilization %.2f%%" $final_cells $final_core [expr {100 * $final}]]

# The frozen outline was sized for 53% at RTL freeze. A smaller netlist starts lower and is reported;
# one that starts above the frozen figure needs a new floorplan.
if {$start > $target + $tolerance} {
  puts [format "FAIL utilization at the floorplan is %.2f%%, above the frozen outline's %.1f%%" [expr {100 * $start}] [expr {100 * $target}]]
  incr failures
}
set frozen_core [expr {$frozen_core_width * $frozen_core_height}]
if {abs($start_core - $frozen_core) > 1.0} {
  puts [format "FAIL the core is %.0f um2, the outline frozen at RTL freeze is %.0f um2" $start_core $frozen_core]
  incr failures
}
# The outline is fixed at RTL freeze, so the final core must be the floorplan's.
if {abs($final_core - $start_core) > 1.0} {
  puts [format "FAIL the final core is %.0f um2, the floorplan's %.0f um2" $final_core $start_core]
  incr failures
}
if {$failures} { exit 1 }
puts "PASS utilization"
