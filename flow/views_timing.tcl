source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_TIMING_THREADS)

# READ
# Only this corner's Liberty is loaded. With both corners in one session the fast model would take
# the slow corner's clock-to-output times.
read_db $::env(VIEWS_DB)/final.odb
foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty $lib }
read_spef $::env(VIEWS_OUT)/${top}_$corner.spef

# CONSTRAINTS
# The SDC places its port budgets at the mean clock arrival of the port registers, so it is read
# after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

# DERATES
# write_timing_model drops every set_timing_derate, so the SDC's factors are read here and carried
# into the delays themselves. A derate in any other form would be lost and stops the session.
set derate [dict create early,cell 1.0 late,cell 1.0 early,net 1.0 late,net 1.0]
set file [open $::env(VIEWS_SDC)]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*set_timing_derate\M} $line]} continue
  if {![regexp {^\s*set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$} $line -> side factor kind]} {
    error "views: the model cannot carry '[string trim $line]'"
  }
  dict set derate $side,$kind $factor
}
close $file
puts "derates [dict get $derate early,cell] [dict get $derate early,net] early, [dict get $derate late,cell] [dict get $derate late,net] late"

# Port slacks with the derates
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} { dict set slacks "[get_full_name $port] $side" [get_property $pin slack_$side] }
  }
  return $slacks
}
set derated [port_slacks]
dict set derated "worst max" [expr {[sta::worst_slack_cmd max] * 1e9}]
dict set derated "worst min" [expr {[sta::worst_slack_cmd min] * 1e9}]

# Each cell and net arc gets its early delay times the early factor and its late delay times the
# late factor, and the derates are removed. Timing checks keep their library values, as the
# derates leave them.
set scene [sta::cmd_scene]
set annotated 0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set edges [[$vertices next] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {[sta::timing_role_is_check $role]} continue
    set kind [expr {$role eq "wire" ? "net" : "cell"}]
    foreach arc [$edge timing_arcs] {
      set early [$edge arc_delay $arc $scene min]
      set late [$edge arc_delay $arc $scene max]
      sta::set_arc_delay $edge $arc $scene min [expr {$early * [dict get $derate early,$kind]}]
      sta::set_arc_delay $edge $arc $scene max [expr {$late * [dict get $derate late,$kind]}]
      incr annotated
    }
  }
  $edges finish
}
$vertices finish
unset_timing_derate

# Annotated against derated slacks
set annotated_slacks [port_slacks]
dict set annotated_slacks "worst max" [expr {[sta::worst_slack_cmd max] * 1e9}]
dict set annotated_slacks "worst min" [expr {[sta::worst_slack_cmd min] * 1e9}]
set mismatches {}
dict for {key slack} $annotated_slacks {
  set reference [dict get $derated $key]
  if {$slack eq $reference} continue
  if {![string is double -strict $slack] || ![string is double -strict $reference] || abs($slack - $reference) > 1e-4} {
    lappend mismatches "$key: derated $reference, annotated $slack"
  }
}
if {[llength $mismatches]} {
  error "views: the annotated delays do not give the derated slacks\n[join $mismatches \n]"
}
puts "annotated $annotated arcs, [dict size $derated] slacks as derated"
report_worst_slack -max
report_worst_slack -min

# Output arrivals and loads
set arrivals {}
set loads {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path ne "NULL"} { dict set arrivals "$name $edge $side" [expr {[$path arrival] * 1e9}] }
    }
  }
  dict set loads $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
}

# MODEL
regexp {_(slow|fast)_([^/]*)\.lib$} $cell_lib($corner) -> name condition
set model $::env(VIEWS_OUT)/raw/${top}_${corner}_$condition.lib
write_timing_model -library_name ${top}_${corner}_$condition -cell_name $top $model.tmp

# CLOCK TO OUTPUT
# The writer builds each table from the output's late arrival plus its driving cell's change in delay
# with load, but places the arrival at the capacitance of the output's own net, without the SDC's load,
# and takes that change without the derate. A chip's timer uses the one table for setup and hold, and
# times hold with the fast model, so the fast tables carry the early arrival and the slow ones the late.
# Each table is moved to give that arrival at the SDC's load, and its change with load is scaled by
# the cell factor of the same side. A table more than 0.1 ns from the late arrival at that load
# belongs to another arc.
set file [open $model.tmp]
set lines [split [read $file] \n]
close $file
if {[lsearch -regexp $lines {^\s*capacitive_load_unit\s*\(1,\s*pF\)}] < 0 || [lsearch -regexp $lines {^\s*time_unit\s*:\s*"1ns"}] < 0} {
  error "views: the model is not in ns and pF"
}
set side [dict get {slow max fast min} $corner]
set factor [dict get $derate [dict get {max late min early} $side],cell]
set pin ""
set type ""
set table ""
set clocked {}
set scaled 0
set largest 0.0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set type ""
    set table ""
  }
  if {[regexp {^\s*timing_type : (\w+)\s*;} $line -> type] && $type in {rising_edge falling_edge}} {
    dict incr clocked $pin
  }
  if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} { set points {} }
  if {$type ni {rising_edge falling_edge} || $table ni {cell_rise cell_fall}} {
    lappend result $line
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} { set points [lmap point [split $text ,] { string trim $point }] }
  if {[regexp {^\s*index_[23]} $line]} { error "views: the $table table of $pin is not a table against load" }
  if {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head text tail]} {
    set key "$pin [string range $table 5 end]"
    if {![dict exists $arrivals "$key max"] || ![dict exists $arrivals "$key $side"]} {
      error "views: no arrival at $pin for its $table table"
    }
    set late [dict get $arrivals "$key max"]
    set arrival [dict get $arrivals "$key $side"]
    set load [dict get $loads $pin]
    set values [split $text ,]
    if {[llength $points] < 2 || [llength $points] != [llength $values] || $load < [lindex $points 0] ||
        $load > [lindex $points end]} {
      error "views: the $table table of $pin has no load points around $load pF"
    }
    set at 0
    while {[lindex $points $at+1] < $load} { incr at }
    set fraction [expr {($load - [lindex $points $at]) / ([lindex $points $at+1] - [lindex $points $at])}]
    set anchor [expr {[lindex $values $at] + $fraction * ([lindex $values $at+1] - [lindex $values $at])}]
    if {abs($anchor - $late) > 0.1} {
      error "views: the $table table of $pin gives $anchor ns at $load pF against the late arrival $late ns"
    }
    if {$arrival > $late} { error "views: $pin has an early arrival of $arrival ns after its late $late ns" }
    set largest [expr {max($largest, abs($anchor - $arrival))}]
    set values [lmap value $values { format %.5f [expr {$arrival + $factor * ($value - $anchor)}] }]
    set line $head[join $values ,]$tail
    incr scaled
  }
  lappend result $line
}
dict for {pin count} $clocked {
  if {$count != 1} { error "views: $pin has clock-to-output arcs from $count clock edges" }
}
if {$scaled == 0 || $scaled != 2 * [dict size $clocked]} {
  error "views: $scaled clock-to-output tables set for [dict size $clocked] clocked outputs"
}
set file [open $model w]
puts -nonewline $file [join $result \n]
close $file
file delete $model.tmp
puts [format "clock-to-output tables: %d set to the %s arrival, moved by up to %.4f ns, slopes scaled by %s" \
  $scaled [dict get {max late min early} $side] $largest $factor]
