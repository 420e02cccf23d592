# Usage: openroad -no_init -exit scripts/scan_gate_links.tcl, with FLOW_DB and SCAN_CHAINS set
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Follow a clock pin up through buffers and inverters to the nearest clock gate, or to the root.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return root }
    set net [$input getNet]
  }
  return root
}

# CHAIN LINKS
set handle [open $::env(SCAN_CHAINS)]
set chains {}
set chain ""
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} { dict set chains $chain {}; continue }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$chain eq ""} { error "flop $name before any chain line" }
  dict lappend chains $chain $name
}
close $handle
if {[dict size $chains] == 0} { error "no chain in $::env(SCAN_CHAINS)" }

set counts [dict create same 0 free_to_free 0 gated_to_free 0 free_to_gated 0 gated_to_gated 0]
set flops 0
dict for {chain names} $chains {
  set previous ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $chain names $name, which is not in the database" }
    set gate [gate_above [$inst findITerm CLK]]
    incr flops
    if {$previous ne ""} {
      if {$previous eq $gate && $gate ne "root"} {
        dict incr counts same
      } elseif {$previous eq "root" && $gate eq "root"} {
        dict incr counts free_to_free
      } elseif {$gate eq "root"} {
        dict incr counts gated_to_free
      } elseif {$previous eq "root"} {
        dict incr counts free_to_gated
      } else {
        dict incr counts gated_to_gated
      }
    }
    set previous $gate
  }
}
puts "Scan links over [dict size $chains] chains and $flops flops, by the clock gate above each end"
dict for {kind count} $counts { puts [format "  %-16s %6d" $kind $count] }
