yosys -import
source flow/settings.tcl
set out $::env(SMALL_BANKS_OUT)

# GENERIC NETLIST
read_rtlil $::env(FLOW_OUT)/synth_generic.il
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# GATES OF THE FLOW, THEN GATES OF ONE FLOP
# The second pass gates only the banks that the flow leaves for being under clock_gate_min_flops.
read_liberty -lib $cell_lib(slow)
foreach pattern $clock_gate_exclude { dffunmap -ce-only n:$pattern }
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
select -set flow_gates t:$clock_gate_cell
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size 1
tee -q -o $out.gates select -list t:$clock_gate_cell @flow_gates %d

# BANKS
set handle [open $out.gates]
set small_gates [split [string trim [read $handle]] \n]
close $handle
set rows {}
yosys cd $top
foreach gate $small_gates {
  set cell [lindex [split $gate /] end]
  tee -q -o $out.flops select -list [string map {$ \\$} $cell] %x:+\[GCLK\] %co:+\[C\] t:\$_*DFF* %i
  set handle [open $out.flops]
  set flops [lsort -dictionary [split [string trim [read $handle]] \n]]
  close $handle
  lappend rows [list [llength $flops] [regsub {\$.*$} [lindex [split [lindex $flops 0] /] end] {}]]
}
yosys cd
set handle [open $out w]
puts $handle "width\tfirst_register"
foreach row [lsort -index 1 -dictionary $rows] { puts $handle [join $row \t] }
close $handle
file delete $out.gates $out.flops
puts "[llength $rows] banks under $clock_gate_min_flops flops written to $out"
