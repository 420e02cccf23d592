source flow/settings.tcl
source flow/settings_backend.tcl
set out $::env(FLOW_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $func_sdc}]
set_thread_count $thread_count

# READ
read_db $out/place.odb
foreach lib [concat $cell_lib(slow) $macro_lib(slow)] { read_liberty $lib }
read_sdc $sdc
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Follow a clock net up through buffers, inverters and clock gates to the port that feeds it.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc sole_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# The port that drives a net through buffers alone, or an empty string.
proc port_above {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [lindex $bterms 0] }
    set driver [sole_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(dfr|dl[hl])} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 101 "Flops without scan: [lrange $plain_flops 0 9]"
}
set domain_flops(fabric_clk) {}
set domain_flops(core_clk) {}
foreach flop $flops {
  set clock [clock_source [[$flop findITerm CLK] getNet]]
  if {![info exists domain_flops($clock)]} {
    utl::error FLW 102 "[$flop getName] is clocked from '$clock'"
  }
  lappend domain_flops($clock) $flop
}

# SYNCHRONIZER PAIRS
# The second stage travels with its first stage as one unit of the chain.
set name_template {^(.*)\.(STAGES)((?:\\?\[[0-9]+\\?\])?)(?:\$.*)?$}
set first_pattern [string map [list STAGES [join $sync_first_stage |]] $name_template]
set second_pattern [string map [list STAGES [join $sync_second_stage |]] $name_template]
array set second_stage {}
foreach flop $flops {
  if {[regexp $second_pattern [$flop getName] -> path stage index]} {
    set second_stage($path|$index) $flop
  }
}
array set partner {}
foreach flop $flops {
  if {![regexp $first_pattern [$flop getName] -> path stage index]} { continue }
  if {![info exists second_stage($path|$index)]} {
    utl::error FLW 103 "No second stage for [$flop getName]"
  }
  set next $second_stage($path|$index)
  set partner($flop) $next
  set taken($next) 1
}
utl::info FLW 104 "[array size partner] synchronizer first stages keep their second stage next in the chain"

# CHAIN ORDER
# Units are sorted into x stripes of equal flop count. Each stripe runs north on its west half and
# south on its east half.
proc units_of {insts} {
  global partner taken
  set units {}
  foreach inst $insts {
    if {[info exists taken($inst)]} { continue }
    set members [list $inst]
    if {[info exists partner($inst)]} { lappend members $partner($inst) }
    lassign [location $inst] x y
    lappend units [list $x $y $members]
  }
  return $units
}

# The flops of one clock gate's bank travel together as one unit at their centre, so that a chain crosses
# between a gated branch and a free leaf only at the ends of a bank. Banks over scan_bank_limit flops
# spread over a whole unit and are left to the stripes.
proc bank_units {units} {
  global scan_bank_limit
  set banks {}
  set free {}
  foreach unit $units {
    set flop [lindex $unit 2 0]
    set driver [sole_driver [[$flop findITerm CLK] getNet]]
    if {$driver ne "" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      dict lappend banks [[$driver getInst] getName] $unit
    } else {
      lappend free $unit
    }
  }
  dict for {gate members} $banks {
    if {[llength $members] > $scan_bank_limit} { lappend free {*}$members; continue }
    set x [expr {round([tcl::mathop::+ {*}[lmap unit $members { lindex $unit 0 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap unit $members { lindex $unit 1 }]] / double([llength $members]))}]
    lappend free [list $x $y [serpentine $members]]
  }
  return $free
}

proc serpentine {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set north [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set order {}
  foreach unit [concat $north $south] { lappend order {*}[lindex $unit 2] }
  return $order
}

set chain_clock {}
set chain_flops {}
foreach {chain clock} $scan_chain_clock { lappend chain_clock $chain $clock }
array set clock_chains {}
foreach {chain clock} $scan_chain_clock { lappend clock_chains($clock) $chain }
array set chain_order {}
foreach clock [array names clock_chains] {
  set chains $clock_chains($clock)
  set units [lsort -integer -index 0 [bank_units [units_of $domain_flops($clock)]]]
  set total [llength $domain_flops($clock)]
  set count [llength $chains]
  set stripe 0
  set filled 0
  set stripe_units {}
  foreach unit $units {
    lappend stripe_units $unit
    incr filled [llength [lindex $unit 2]]
    if {$stripe < $count - 1 && $filled >= ($stripe + 1) * $total / double($count)} {
      set chain_order([lindex $chains $stripe]) [serpentine $stripe_units]
      set stripe_units {}
      incr stripe
    }
  }
  set chain_order([lindex $chains $stripe]) [serpentine $stripe_units]
}

# PORT BUFFERS
set buffer_master [$db findMaster $scan_port_buffer]

proc place_near {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc new_buffer {name input output bterm} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_near $inst $bterm
  return $inst
}

# Inputs keep a port buffer that placement may have added, or get one here.
proc buffered_input {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set name [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach load $loads { $load disconnect; $load connect $buffered }
  new_buffer ${name}_buffer $net $buffered $bterm
  return $buffered
}

# SCAN ENABLE
# Enables that do not yet reach scan_en through buffers join its port net, and repair buffers it again.
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set enable_port [$block findBTerm $scan_enable_port]
set joined 0
foreach flop $flops {
  set enable [$flop findITerm SCE]
  if {[port_above [$enable getNet]] eq $enable_port} continue
  $enable disconnect
  $enable connect [$enable_port getNet]
  incr joined
}
utl::info FLW 108 "$joined scan enables joined $scan_enable_port"

# STITCHING
set report [open $out/scan_chains.txt w]
foreach {chain clock} $chain_clock {
  set order $chain_order($chain)
  set head [buffered_input $scan_in_port\[$chain\]]
  set previous $head
  foreach flop $order {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${chain}_[llength $order]_q]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, and synthesis may share that tie net with other constants. The port
  # moves to a net of its own, driven by a port buffer from the last flop of the chain.
  set bterm [$block findBTerm $scan_out_port\[$chain\]]
  set old_net [$bterm getNet]
  set net $old_net
  while {[set driver [sole_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || [lsearch -exact $tie_masters [[[$driver getInst] getMaster] getName]] < 0} {
    utl::error FLW 105 "$scan_out_port\[$chain\] is not tied off in the placed design"
  }
  $bterm disconnect
  set name [$bterm getName]
  if {[$block findNet $name] ne "NULL"} { set name ${scan_out_port}_$chain }
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  new_buffer scan_out_buffer_$chain $previous $port_net $bterm
  set net $old_net
  while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $driver]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }

  puts $report "chain $chain $clock [llength $order]"
  foreach flop $order { puts $report "  [$flop getName]" }
  utl::info FLW 106 "Chain $chain on $clock: [llength $order] flops"
}
close $report

# DEAD TIE CELLS
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $tie_masters [[$inst getMaster] getName]] < 0} { continue }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { continue }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr removed
}
utl::info FLW 107 "Removed $removed tie cells"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_design_area

write_db $out/scan.odb
