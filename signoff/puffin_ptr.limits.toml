kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000, since synthesis settings alone move the count by half

[timing]
max_delay_ns = 8.333           # a crossing or asynchronous input is bounded by one core period

# CLOCKS BY MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333              # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 12.5               # 80 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# PORTS BY INTERFACE
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]          # ingress, fabric_clk
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 3.3]         # pixel bus, core_clk

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]        # scan ports, and every port in shift mode
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# THROUGHPUT
[[goal]]
figure = "lane_cycles_per_pixel"
value = "bench_cycles_per_pixel * bench_march_lanes"
max = 96.0                     # one pixel per 48 cycles with two lanes, in proportion for one or three

# OUTLINE
# Fixed at RTL freeze: the core holds the frozen netlist's cells and the eight macros at 53%, and the
# die, core and ring, is 1.6 times as wide as it is tall
[[goal]]
figure = "core_area_um2"
min = 3290000.0                # core 2,293.44 x 1,436.40 um
max = 3300000.0

[[goal]]
figure = "die_area_um2"
min = 3440000.0
max = 3480000.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
