# TIMING VIEWS
set func_sdc constraints/puffin_ptr_func.sdc
set shift_sdc constraints/puffin_ptr_shift.sdc
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# SCAN
# Chains are stitched in x stripes, north along the west half of a stripe and back south along the east
# half, so that both ends lie near the scan pins on the south edge.
set scan_in_port scan_in
set scan_out_port scan_out
set scan_port_buffer sg13g2_buf_4
# A synchronizer's first stage is always followed by its own second stage in the chain, because a
# first stage that feeds any other flop breaks the synchronizer's structure.
set sync_first_stage {meta}
set sync_second_stage {q held}
set scan_bank_limit 128

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Subtree roots are left out of the tree buffers, which the tree builder would take for a built tree.
set port_root_buffer sg13g2_buf_2
# The kit's Liberty limits every fanout to 8, clock nets included.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set sram_pattern {u_*_bank*.u_sram}
set sram_clock_pin A_CLK
# The SRAM clock subtree starts this many buffers above the place the tree builder gave it. Two left
# the south elevation banks clocked up to 0.07 ns after their output registers, which sit near the root.
set sram_clock_levels 4
# Clock buffers ahead of the branches that routing left early. The tree is balanced on estimated wires,
# and after routing the registers behind the clock gates and the elevation banks' output registers came
# 0.1 to 0.25 ns before the free registers (run5, 0.50 ns spread at the slow corner). One buffer adds
# about 0.11 ns there.
set branch_clock_levels {
  lane*u_cg.u_cell/CLK 2
  u_shader.u_cg.u_cell/CLK 2
  u_tile_writer.u_cg.u_cell/CLK 2
  u_reorder_buffer.u_cg.u_cell/CLK 1
  u_elev_bank*_clock_root*/A 2
}
set port_register_instance u_pixel_port
set slew_margin 30
set cap_margin 25
set max_wire_length 300
set setup_margin 0.05
# Setup repair after the tree reads placement wires with Metal4 and Metal5 RC, which the lane's long
# nets did not get: its loop path read +0.092 ns there and -0.423 ns once routed (run17). The ray
# setup's accumulator carry, a chain of nand3 cells that have no larger drive, read +0.594 ns after
# the tree and -0.141 ns once routed (run23), and +0.685 ns and -0.222 ns (run26), where extraction
# gave its nets up to twice the estimated load. The tree stage repairs with the largest gap, 0.907 ns,
# rounded up, as its margin.
set tree_setup_margin 1.0
set rebuffer_chain_limit 4
# A hold margin of 0.03 ns is known to vanish between the flow's estimate and extracted parasitics.
set hold_margin 0.08

# ROUTING
set signal_layers_route Metal2-Metal5
# Metal2 carries every pin access and the SRAM pins, so it keeps the most room in global routing.
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100
set antenna_diode sg13g2_antennanp
# Each round reruns global routing, about four minutes at 16,000 cells, so rounds are few.
set antenna_iterations 2
set antenna_ratio_margin 20
set antenna_routed_rounds 3
# Where the diode rounds leave a gate over the limit, a buffer beside it takes the long wire (flow/antenna.tcl).
set antenna_buffer sg13g2_buf_8
# A diode beside an SRAM input must join its net ahead of the long run from the pin (global_route.tcl).
set sram_diode_distance 40.0
set detail_route_iterations 64
# Decap cells break M1.b beside some cells, so only plain fill cells are used.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Modes differ only in case analysis as far as slew, capacitance and fanout go.
set eco_modes {func 0 shift 1}
array set eco_cap_scale {slow 1.12 fast 0.88}
# The SDCs' maximum transition
set eco_slew_limit 1.25
set eco_slew_margin 5
set eco_fanout_limit 8
set eco_buffer sg13g2_buf_8
# Rerouting the touched nets moves some neighbouring wires, which may cost a few picoseconds.
set eco_slack_tolerance 0.005

# FINISH
# The netlist for simulation leaves out cells without logic.
set physical_only_cells {sg13g2_fill_* sg13g2_antennanp}
