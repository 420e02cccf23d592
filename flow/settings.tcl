# KIT
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $kit_root/sg13g2_sram/lef/$master.lef }]
set cell_lib(slow) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib(slow) [lmap master $macro_masters { string cat $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set macro_lib(fast) [lmap master $macro_masters { string cat $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]
set top puffin_ptr
set thread_count 8

# SYNTHESIS
# ABC maps for delay against the core period at the slow corner. Buffering is left to repair_design,
# so the script has no buffer pass.
set abc_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set scan_flop sg13g2_sdfrbpq_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
# Clock gates, the hold cell and delay cells stay out of ABC's choice. The RTL instantiates the gates itself.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4
    sg13g2_einvn_8}

# CLOCK GATING
# Banks below four flops are left on their multiplexers, because the gate's own clock pin and its leaf
# on the tree would take back most of what they save. The pixel port registers keep their own leaf. The
# ray setup's step registers miss setup behind gates (-0.177 ns after routing in run15), and the
# shader's products and the parser's count load in most cycles (doc/plan.rst, Power).
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set clock_gate_exclude {u_pixel_port.* u_ray_setup.* u_shader.product* u_packet_parser.count*}
set scan_enable_port scan_en

# SCAN
# Chain 0 takes the fabric domain and chains 1 to 7 the core domain, so no chain crosses clocks.
set scan_chains 8
set scan_chain_clock {0 fabric_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk}

# FLOORPLAN
set utilization 0.53
set aspect_ratio 1.6
# Outline fixed at RTL freeze: derived at 53% and 1.6:1 from the frozen netlist (run1).
set frozen_core_width 2293.44
set frozen_core_height 1436.40
# Two elevation macros, 20 um between them, the 60 um channel and the albedo column.
set min_core_width 2066.0
set site CoreSite
set row_height 3.78
set track_x 0.48
set track_y 0.42
# The ring needs 4.5 + 5 + 2 + 5 um outside the core. Margins are whole sites and rows, and the wider
# west and east margins make the die 1.6 times as wide as it is tall around the frozen core.
set margin_x [expr {68 * $track_x}]
set margin_y [expr {5 * $row_height}]
set die_aspect_ratio 1.6
set macro_halo 10.0
set elevation_gap 20.0
set albedo_channel 60.0
set albedo_pair_gap 20.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch_edge [expr {4 * $track_y}]
set pin_pitch_south [expr {4 * $track_x}]
set signal_layers Metal2-Metal5
set max_routing_layer Metal5

# POWER GRID
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
# Metal5 straps 37.8 um apart, so every 38.8 um band of short VDD! pins at an SRAM's pin edge is crossed.
set m5_strap_width 1.6
set m5_strap_pitch 37.8
set m5_strap_offset 9.45
set tm1_strap_width 2.2
set tm1_strap_pitch 75.6
set tm1_strap_offset 13.6

# PLACEMENT
# Cells fill about 40% of the core beside the macros. A local density of 0.62 keeps related logic close
# and leaves room in every bin for the clock tree and hold buffers.
set place_density 0.62
set high_fanout_limit 400
set port_register_box 70.0
set sram_tie_fanout 8
# Clear pins share a tie cell within this distance of its centre (doc/plan.rst, Tie cells).
set tie_fanout 8
set tie_share_distance 60.0
# Routing capacity held back, most on Metal2 where cell pins crowd.
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Nets longer than 300 um were routed two thirds on Metal4 and Metal5 (run3), so placement estimates
# signal wires with those layers' RC. Repair buffers wires over the length below and keeps a margin
# under the SDC's slew and capacitance limits for the growth from estimate to route.
set estimate_layers {Metal4 Metal5}
set place_max_wire_length 300
set place_slew_margin 20
set place_cap_margin 20

# CHECKS
# Inputs that may go without an input delay, since set_max_delay bounds every path from them.
set asynchronous_inputs {core_rst_n fabric_rst_n}
set macro_orientation {u_elev_bank0 R0 u_elev_bank1 R0 u_elev_bank2 MX u_elev_bank3 MX
    u_albedo_bank0 R0 u_albedo_bank1 MX u_albedo_bank2 R0 u_albedo_bank3 MX}
# Bank output registers sit on the first two rows beside the pin edge, under 20 um from their pins.
set bank_register_reach 40.0
