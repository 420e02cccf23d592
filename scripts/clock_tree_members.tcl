# Usage: openroad -no_init -exit scripts/clock_tree_members.tcl, with FLOW_DB, MEMBERS_OUT and NETS_OUT set
set_thread_count 1
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set clocks {core_clk fabric_clk}
set failures {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# TREE WALK
# Every buffer or inverter driven by a clock net is taken as part of the tree, and a clock gate starts
# a branch of its own. Anything else on a clock net is a sink.
set rows {}
set pending {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "no clock port $clock"
    continue
  }
  lappend pending [list [$port getNet] $clock $clock $clock]
}
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net clock parent gate
  if {[dict exists $visited [$net getName]]} {
    lappend failures "clock net [$net getName] reached twice"
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      lappend rows [list buffer $name $master $clock $parent $gate]
      set next [output_net $inst]
      if {$next eq "NULL"} { lappend failures "clock buffer $name drives nothing" } else {
        lappend pending [list $next $clock $name $gate]
      }
    } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      lappend rows [list gate $name $master $clock $parent $gate]
      set next [output_net $inst]
      if {$next eq "NULL"} { lappend failures "clock gate $name drives nothing" } else {
        lappend pending [list $next $clock $name $name]
      }
    } else {
      lappend rows [list sink $name $master $clock $parent $gate $pin]
    }
  }
}

# REPORT
set sinks [llength [lsearch -all -index 0 $rows sink]]
if {!$sinks} { lappend failures "no clock sink found" }
set handle [open $::env(MEMBERS_OUT) w]
puts $handle "kind\tinstance\tcell\tclock\tparent\tgate\tpin"
foreach row $rows { puts $handle [join $row \t] }
close $handle
puts "[llength $rows] clock tree members, $sinks sinks, written to $::env(MEMBERS_OUT)"

# SIGNAL NETS
# Driver and loads of every other net, from which cells without a hierarchical name take their unit.
set handle [open $::env(NETS_OUT) w]
puts $handle "net\tdriver\tloads"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $visited [$net getName]]} continue
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} { set driver $name } else { lappend loads $name }
  }
  puts $handle [join [list [$net getName] $driver {*}$loads] \t]
  incr count
}
close $handle
puts "$count signal nets written to $::env(NETS_OUT)"
if {!$count} { lappend failures "no signal net found" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
