yosys -import
source flow/settings.tcl
set out $::env(FLOW_OUT)
set rtl_files $::env(RTL_FILES)
set include_dirs [lmap dir $::env(RTL_INCLUDES) { string cat -I $dir }]

# READ
read_liberty -lib $cell_lib(slow)
foreach lib $macro_lib(slow) { read_liberty -lib $lib }
read_slang --top $top --ignore-assertions {*}$include_dirs {*}$rtl_files
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine -booth
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v

# The rest of synthesis runs in a second Yosys process (flow/synth_map.tcl) that reads this design back.
# In one process, the same checkout gave a different netlist in each of three runs, and the first run
# to differ was splitnets: it orders the new wires by where the old ones lie in memory. Read back from
# this file, three checkouts at three paths gave the same netlist.
write_rtlil $out/synth_generic.il
