# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name fabric_clk -period 12.5 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk fabric_clk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
# Transitions are held to 15% of the core period, which also keeps every delay lookup below 1.263 ns,
# the last point of the kit's tables before their coarse step to 2.507 ns.
set_max_transition 1.25 [current_design]

# MODE
# Functional mode holds the scan enable and the test mode low, so scan muxes select functional data,
# clock gates follow their enables and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# INGRESS, FABRIC_CLK
set ingress_inputs [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$fabric_outside -max 5.0 $ingress_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ingress_inputs
set_output_delay {*}$fabric_outside -max 5.0 [get_ports in_ready]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports in_ready]

# PIXEL BUS, CORE_CLK
set pixel_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -max 3.3 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# SCAN PORTS
# Chain 0 belongs to the fabric domain and chains 1 to 7 to the core domain. The enable and the test mode
# reach both domains. Each budget is 40% of its clock period.
set_input_delay {*}$fabric_outside -max 5.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3.333 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.333 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 3.333 $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$fabric_outside -max 5.0 -add_delay $test_controls
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_controls

# ASYNCHRONOUS RESETS
# A zero input delay on its own clock gives each reset a timed start for the bound below.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0.0 [get_ports fabric_rst_n]
# Both resets assert asynchronously at the pins. In function mode each reaches only the first stage of
# its fabric synchronizer, which puts its fall and its rise on a fabric edge. Every clear in the block
# comes from a register after those synchronizers, so both edges of every clear are timed in its own
# domain. The pins are bounded by one core period instead of a clocked budget, and have no hold check.
set_max_delay 8.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# Registers of one clock that the other clock's registers reach: the synchronizer first stages of the Gray
# pointers, of the closed flags and of the core ready flag, and the core registers that read FIFO words
# after the synchronized write pointer has qualified them.
proc crossing_endpoints {from_clock to_clock} {
    set reached [get_fanout -from [all_registers -clock $from_clock -output_pins] -endpoints_only -flat]
    set receivers {}
    foreach pin [concat [all_registers -clock $to_clock -data_pins] [all_registers -clock $to_clock -async_pins]] {
        dict set receivers [get_full_name $pin] 1
    }
    set found {}
    foreach pin $reached {
        if {[dict exists $receivers [get_full_name $pin]]} { lappend found $pin }
    }
    if {![llength $found]} { error "no register of $to_clock is reached from $from_clock" }
    return $found
}
set into_core [crossing_endpoints fabric_clk core_clk]
set into_fabric [crossing_endpoints core_clk fabric_clk]

# The clocks are asynchronous. Each crossing is bounded by one core period from the launching register,
# without clock latency, and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks fabric_clk] -to $into_core
set_false_path -hold -from [get_clocks fabric_clk] -to $into_core
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to $into_fabric
set_false_path -hold -from [get_clocks core_clk] -to $into_fabric
