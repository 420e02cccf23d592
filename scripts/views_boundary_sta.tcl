# Usage: openroad -no_init -exit scripts/views_boundary_sta.tcl, with BOUNDARY_SESSION (a sign-off timing
# session's sta.tcl), BOUNDARY_OUT and BOUNDARY_THREADS in the environment
set session $::env(BOUNDARY_SESSION)
set output $::env(BOUNDARY_OUT)
set_thread_count $::env(BOUNDARY_THREADS)

# SIGN-OFF INPUTS
# Only the assignments of the layout, Liberty, parasitics and SDC are taken from the session script.
set file [open $session]
set text [read $file]
close $file
set reader [interp create -safe]
foreach name {odb libs spef sdc root} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} { error "$session: no ::so::$name" }
  set input($name) [$reader eval [list set $name] $value]
}
interp delete $reader
foreach path [concat $input(odb) $input(libs) $input(spef) $input(sdc)] {
  if {![file readable $path]} { error "$session names $path, which cannot be read" }
}

# READ
suppress_message STA 1212
foreach lib $input(libs) { read_liberty $lib }
read_db $input(odb)
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $input(spef)

# CONSTRAINTS
# The SDC asks for the mean clock arrival, after which the timer keeps each net's reduced model. The
# parasitics are read again, as sign-off does, so that the port loads set before it reach every net.
set ::clock_tree_built 1
set here [pwd]
cd $input(root)
foreach sdc $input(sdc) { source $sdc }
cd $here
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $input(spef)
set_cmd_units -time ns -capacitance fF

# PORT SLACKS
# The worst path of every path group, from each input port and to each output port.
set ports [get_ports {in_valid in_last in_data[*] in_ready pix_valid pix_data[*]}]
set file [open $output.tmp w]
foreach port $ports {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $file [join [list $name $side none] \t]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    puts $file [join [list $name $side [format %.6f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
  }
}

# REFERENCE REGISTERS
# Early and late arrival of the rising clock at the register that the port budgets refer to, and at the
# input of the first clock cell on its way. The timer puts the delay of the clock port's driving cell on
# the port's net, so the first cell is where it can be read.
foreach clock {fabric_clk core_clk} {
  set pin [lindex [dict get [at_mean_arrival $clock] -reference_pin] 0]
  set entries {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [[$paths next] pins]
      if {[get_full_name [lindex $path end]] eq $clock} { dict set entries [get_full_name [lindex $path end-1]] [lindex $path end-1] }
    }
    $paths finish
  }
  if {[dict size $entries] != 1} { error "$clock reaches [get_full_name $pin] through [dict size $entries] first cells" }
  set entry [lindex [dict values $entries] 0]
  set arrivals {}
  foreach object [list $pin $entry] {
    foreach side {min max} { lappend arrivals [format %.6f [get_property $object arrival_${side}_rise]] }
  }
  puts $file [join [concat reference $clock [get_full_name $pin] [get_full_name $entry] $arrivals] \t]
}
puts $file end
close $file
file rename -force $output.tmp $output
