yosys -import
source flow/settings.tcl
set out $::env(FLOW_OUT)

# READ
# The generic netlist of flow/synth.tcl, with the cells and macros that it read as black boxes.
read_rtlil $out/synth_generic.il

chformal -remove
delete t:\$print

# REGISTER NAMES
# Flops take the names of the registers that they drive, which keeps equivalence matching by name.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# CLOCK GATES
# Every bank of at least clock_gate_min_flops flops that shares a load enable gets its own gate, which
# replaces the bank's feedback multiplexers. The kit marks the gate dont_use, so clockgate is given it by
# name and leaves SCE open: each SCE joins scan_en here, or the chains would not shift through the bank.
# clockgate converts nothing under a partial selection, so excluded banks get their multiplexers first.
# Gates take the name of the bank's first register.
read_liberty -lib $cell_lib(slow)
foreach pattern $clock_gate_exclude { dffunmap -ce-only n:$pattern }
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
tee -q -o $out/clock_gates.txt select -list t:$clock_gate_cell n:\$auto\$clockgate* %i
set handle [open $out/clock_gates.txt]
set new_gates [split [string trim [read $handle]] \n]
close $handle
set gate_names {}
yosys cd $top
foreach gate $new_gates {
  set cell [lindex [split $gate /] end]
  tee -q -o $out/clock_gate_flops.txt select -list [string map {$ \\$} $cell] %x:+\[GCLK\] %co:+\[C\] t:\$_*DFF* %i
  set handle [open $out/clock_gate_flops.txt]
  set flops [lsort -dictionary [split [string trim [read $handle]] \n]]
  close $handle
  set register [regsub {\$.*$} [lindex [split [lindex $flops 0] /] end] {}]
  set name [string map {[ _ ] {}} [regsub {\[[0-9]+\]$} $register {}]]_clock_gate
  set base $name
  for {set count 2} {[dict exists $gate_names $name]} {incr count} { set name ${base}_$count }
  dict set gate_names $name [llength $flops]
  yosys rename $cell $name
  connect -port $name SCE $scan_enable_port
}
yosys cd
set handle [open $out/clock_gates.txt w]
dict for {name count} $gate_names { puts $handle "$name $count" }
close $handle
file delete $out/clock_gate_flops.txt

# SCAN FLOPS
# Every flop becomes the scan flop: an active-low clear where the RTL has an asynchronous reset, the clear
# tied high where it has none. Asynchronous set is legalized into a clear with inverters around it.
dfflegalize -cell \$_DFF_PN0_ 01 -cell \$_DFF_P_ 01
techmap -map flow/scan_flops.v
opt

# LOGIC MAPPING
setundef -zero
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
abc -script flow/abc.script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraint_file -D $abc_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# REPORTS AND NETLIST
tee -o $out/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -o $out/synth_stat.txt stat -liberty $cell_lib(slow)
