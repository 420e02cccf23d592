# Usage: openroad -no_init -exit scripts/write_netlist.tcl, with FLOW_DB and NETLIST set
source flow/settings.tcl
read_db $::env(FLOW_DB)
write_verilog $::env(NETLIST)
