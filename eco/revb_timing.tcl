source flow/settings.tcl
source flow/settings_backend.tcl
source eco/settings.tcl
set out $::env(REVB_OUT)
set stage $::env(REVB_STAGE)
set corner $::env(REVB_CORNER)
set_thread_count $thread_count

# READ
# One corner a session, as sign-off times them, so that no latency of the other corner leaks in.
read_db $::env(REVB_DB)
foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
# The clocks are asynchronous and every path between them has a set_max_delay bound, so the lack of a
# common period of 8.333 and 12.5 ns changes no slack here.
suppress_message STA 1010

# BUDGETS
# Every ingress input and pixel output must carry the change order's budget (ns) as its largest
# external delay.
set ingress_input_budget 6.25
set pixel_output_budget 4.1
write_sdc $out/timing_${stage}_$corner.sdc
set file [open $out/timing_${stage}_$corner.sdc]
set budgets {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{(\S+)\}\]$} $line -> direction delay port]} {
    dict set budgets $port $delay
  }
}
close $file
set short {}
foreach {pattern budget} [list {in_valid in_last in_data[*]} $ingress_input_budget {pix_valid pix_data[*]} $pixel_output_budget] {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![dict exists $budgets $name] || [dict get $budgets $name] < $budget - 1e-6} { lappend short $name }
  }
}
if {[llength $short]} {
  utl::error FLW 510 "[llength $short] ports lack revision B's budget in $::env(FLOW_SDC): [lrange $short 0 4]"
}

# PARASITICS
# The nominal extraction is scaled by the corner's capacitance factor, as the eco stage does.
set file [open $::env(REVB_SPEF)]
set spef [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $eco_cap_scale($corner) PF" spef]} {
  error "$::env(REVB_SPEF) has no line *C_UNIT 1 PF to scale"
}
set scaled $out/timing_${stage}_$corner.spef
set file [open $scaled w]
puts -nonewline $file $spef
close $file
unset spef
read_spef $scaled
file delete $scaled

# PORT PATHS
# The worst path to every pixel output and from every ingress input, at revision B's budgets.
proc worst {paths} {
  if {![llength $paths]} { return {slack {} count 0 path {}} }
  set worst_path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
  return [list slack [lindex $worst_path 0] count [llength $paths] path [lindex $worst_path 1]]
}

set pixel_ports [get_ports {pix_valid pix_data[*]}]
set ingress_ports [get_ports {in_valid in_last in_data[*]}]
set figures {}
set report [open $out/timing_${stage}_$corner.txt w]
puts $report "Revision B port paths and pixel clock leaf, $stage the ECO, $corner corner ($::env(REVB_DB))"
puts $report ""
puts $report [format "%-24s %10s %10s" path "slack ns" paths]
foreach {label option ports delay} [list \
  pixel_setup -to $pixel_ports max pixel_hold -to $pixel_ports min \
  ingress_setup -from $ingress_ports max ingress_hold -from $ingress_ports min] {
  set found [worst [find_timing_paths $option $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]]
  if {![dict get $found count]} { error "no $label path found" }
  dict set figures $label [dict get $found slack]
  dict set figures ${label}_paths [dict get $found count]
  puts $report [format "%-24s %10.3f %10d" $label [dict get $found slack] [dict get $found count]]
}

# PIXEL CLOCK LEAF
# The port registers' clock pins: latency from the clock source and slew, with each pin's leaf driver,
# and the extracted wire capacitance of the leaf nets.
set clock_pins [get_pins $port_register_instance.*/CLK]
if {![llength $clock_pins]} { error "no clock pin matches $port_register_instance.*/CLK" }
set latencies {}
set slews {}
set leaves {}
set leaf_wires {}
foreach pin $clock_pins {
  lappend latencies [get_property $pin arrival_max_rise]
  lappend slews [get_property $pin slew_max_rise]
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaves [get_full_name $pin] [[$iterm getInst] getName] }
  }
  set leaf [get_nets [$net getName]]
  dict set leaf_wires [$net getName] [expr {1e15 * [$leaf wire_capacitance [sta::cmd_scene] max]}]
}
set count [llength $clock_pins]
dict set figures leaf_registers $count
dict set figures leaf_latency_min [tcl::mathfunc::min {*}$latencies]
dict set figures leaf_latency_mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
dict set figures leaf_latency_max [tcl::mathfunc::max {*}$latencies]
dict set figures leaf_slew_max [tcl::mathfunc::max {*}$slews]
dict set figures leaves $leaves
dict set figures leaf_wire_total [tcl::mathop::+ {*}[dict values $leaf_wires]]
dict set figures leaf_wire_max [tcl::mathfunc::max {*}[dict values $leaf_wires]]
puts $report ""
puts $report [format "pixel port clock pins %d on %d leaves: latency %.3f to %.3f ns (mean %.3f), slew at most %.3f ns" \
  $count [llength [lsort -unique [dict values $leaves]]] [dict get $figures leaf_latency_min] \
  [dict get $figures leaf_latency_max] [dict get $figures leaf_latency_mean] [dict get $figures leaf_slew_max]]
puts $report [format "pixel port clock leaf nets %d: wire %.1f fF in all, at most %.1f fF on one" [dict size $leaf_wires] \
  [dict get $figures leaf_wire_total] [dict get $figures leaf_wire_max]]

# WORST PATHS
puts $report ""
close $report
report_checks -to $pixel_ports -path_delay max -fields {slew cap fanout} -digits 3 >> $out/timing_${stage}_$corner.txt
report_checks -to $pixel_ports -path_delay min -digits 3 >> $out/timing_${stage}_$corner.txt
report_checks -from $ingress_ports -path_delay max -fields {slew cap fanout} -digits 3 >> $out/timing_${stage}_$corner.txt

set file [open $out/timing_${stage}_$corner.tcl w]
puts $file [list set figures_$stage $figures]
close $file
utl::report [format "%s %s: pixel setup %.3f hold %.3f, ingress setup %.3f hold %.3f, leaf latency %.3f to %.3f ns, slew %.3f ns" \
  $stage $corner [dict get $figures pixel_setup] [dict get $figures pixel_hold] [dict get $figures ingress_setup] \
  [dict get $figures ingress_hold] [dict get $figures leaf_latency_min] [dict get $figures leaf_latency_max] \
  [dict get $figures leaf_slew_max]]
if {$stage eq "before"} exit

# AGAINST THE BASE
# Revision B must meet its budgets on every pixel and ingress path, time the same ports, and keep
# every port register on its clock leaf.
source $out/timing_before_$corner.tcl
set failures {}
foreach label {pixel_setup pixel_hold ingress_setup ingress_hold} {
  set before [dict get $figures_before $label]
  set after [dict get $figures $label]
  utl::report [format "%s %s: %.3f ns before, %.3f ns after" $corner $label $before $after]
  if {$after < 0} { lappend failures [format "%s slack %.3f ns" $label $after] }
  if {[dict get $figures ${label}_paths] != [dict get $figures_before ${label}_paths]} {
    lappend failures "$label timed [dict get $figures ${label}_paths] paths, [dict get $figures_before ${label}_paths] before"
  }
}
dict for {pin leaf} [dict get $figures_before leaves] {
  if {![dict exists $leaves $pin]} {
    lappend failures "$pin is gone"
  } elseif {[dict get $leaves $pin] ne $leaf} {
    lappend failures "$pin moved from leaf $leaf to [dict get $leaves $pin]"
  }
}
foreach label {leaf_latency_min leaf_latency_max leaf_slew_max} {
  utl::report [format "%s %s: %.3f ns before, %.3f ns after" $corner $label [dict get $figures_before $label] \
    [dict get $figures $label]]
}
foreach label {leaf_wire_total leaf_wire_max} {
  utl::report [format "%s %s: %.1f fF before, %.1f fF after" $corner $label [dict get $figures_before $label] \
    [dict get $figures $label]]
}
foreach failure $failures { utl::warn FLW 511 $failure }
if {[llength $failures]} { utl::error FLW 512 "Revision B misses at the $corner corner: [llength $failures] failures." }
