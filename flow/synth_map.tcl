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
