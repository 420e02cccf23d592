# Usage: openroad -no_init -exit scripts/clock_report.tcl, with FLOW_DB, FLOW_SPEF and CORNER (slow or fast) set
source flow/settings.tcl
source flow/settings_backend.tcl
set corner $::env(CORNER)
set failures {}

# READ
# One corner a session, so that no latency of the other corner leaks in.
read_db $::env(FLOW_DB)
foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
if {$::env(FLOW_SPEF) eq ""} {
  puts "note: no SPEF given, wires are estimated from placement"
  estimate_parasitics -placement
} else {
  read_spef $::env(FLOW_SPEF)
}
set block [ord::get_db_block]

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc summary {label pins} {
  set values [lmap pin $pins { arrival $pin }]
  set count [llength $values]
  if {!$count} { return [list $label 0 0 0 0 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $label $count $low $mean $high [expr {$high - $low}]]
}

proc row {fields} {
  lassign $fields label count low mean high spread
  format "%-34s %6d %9.3f %9.3f %9.3f %9.3f" $label $count $low $mean $high $spread
}

# SINKS BY CLOCK
set sram_pins [get_pins $sram_pattern/$sram_clock_pin]
set port_pins [get_pins $port_register_instance.*/CLK]
set port_names [lmap pin $port_pins { get_full_name $pin }]
set rows {}
foreach clock {core_clk fabric_clk} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $sram_pattern/* $name] || $name in $port_names} continue
    if {[string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers $pin
  }
  set fields [summary "$clock registers" $registers]
  if {[lindex $fields 1] == 0} { lappend failures "$clock reaches no register" }
  if {[lindex $fields 2] <= 0.0} { lappend failures "$clock has no tree: a register sees no insertion delay" }
  lappend rows $fields
}
lappend rows [summary "core_clk pixel port registers" $port_pins]

# GATED AND FREE BRANCHES
# A register is gated when a clock gate lies on its path from the root. The gate's own clock pin sees the
# edge earlier, by the gate and its fanout tree, which is the gating check's budget.
proc gate_above {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set gated {}
set free {}
set gate_pins {}
set gate_sinks {}
set gate_clock_pin {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match $sram_pattern/* $name] || $name in $port_names} continue
  set gate [gate_above $pin]
  if {$gate ne ""} { dict lappend gate_sinks [$gate getName] $pin }
  if {[string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {$gate ne ""} { lappend gated $pin } else { lappend free $pin }
}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set gate [gate_above $pin]
  if {$gate ne ""} { dict lappend gate_sinks [$gate getName] $pin }
  lappend gate_pins $pin
  dict set gate_clock_pin [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
lappend rows [summary "core_clk registers behind a gate" $gated]
lappend rows [summary "core_clk free registers" $free]
lappend rows [summary "core_clk clock gate clock pins" $gate_pins]
set gate_rows {}
dict for {gate sinks} $gate_sinks {
  set own [arrival [dict get $gate_clock_pin $gate]]
  set first [tcl::mathfunc::min {*}[lmap sink $sinks { arrival $sink }]]
  lappend gate_rows [list $gate [llength $sinks] $own [expr {$first - $own}]]
}

# SRAM CLOCK PINS
# Each SRAM must be clocked ahead of its bank's output registers, which is the useful skew of the read stage.
set sram_rows {}
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set bank [string range $name 0 [expr {[string first .u_sram $name] - 1}]]
  set bank_registers [get_pins -quiet $bank.*/CLK]
  set own [arrival $pin]
  if {[llength $bank_registers]} {
    set earliest [tcl::mathfunc::min {*}[lmap register $bank_registers { arrival $register }]]
    set lead [expr {$earliest - $own}]
    if {$lead <= 0.0} { lappend failures [format "%s is clocked %.3f ns after its bank's first output register" $name [expr {-$lead}]] }
    lappend sram_rows [format "%-34s %9.3f %9.3f %9.3f" $name $own $earliest $lead]
  } else {
    lappend failures "$bank has no output registers"
    lappend sram_rows [format "%-34s %9.3f %9s %9s" $name $own - -]
  }
}
if {[llength $sram_pins] != 8} { lappend failures "found [llength $sram_pins] SRAM clock pins, expected 8" }

# LEAVES
# Port registers sit on leaves of their own, and no clock net drives more than the kit's fanout of 8.
# Antenna diodes are not loads here, as the kit's fanout rule leaves them aside.
proc loads_of {net} {
  global antenna_diode
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
    set iterm
  }
}
foreach pin $port_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [loads_of $net] {
    if {![string match $port_register_instance.* [[$iterm getInst] getName]]} {
      lappend failures "leaf [$net getName] of [get_full_name $pin] also drives [[$iterm getInst] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [llength [loads_of $net]]
  if {$loads > $cts_cluster_size} { lappend failures "clock net [$net getName] drives $loads loads" }
}

# REPORT
puts "Clock insertion delay at the $corner corner (ns, rising edge at the clock pin)"
puts [format "%-34s %6s %9s %9s %9s %9s" sinks count min mean max skew]
foreach fields $rows { puts [row $fields] }
puts ""
puts [format "%-34s %9s %9s %9s" "SRAM clock pin" arrival "bank min" lead]
foreach line $sram_rows { puts $line }
puts ""
puts "Clock gates: [llength $gate_rows], earliest sink after the gate's clock pin (ns)"
if {[llength $gate_rows]} {
  set leads [lmap row $gate_rows { lindex $row 3 }]
  puts [format "  min %.3f, mean %.3f, max %.3f" [tcl::mathfunc::min {*}$leads] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::max {*}$leads]]
}
foreach row [lsort -real -index 3 $gate_rows] {
  lassign $row name count own lead
  puts [format "  %-44s %5d sinks, clock pin %.3f, lead %.3f" $name $count $own $lead]
}
puts ""
foreach failure [lsort -unique $failures] { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS clock tree at the $corner corner"
