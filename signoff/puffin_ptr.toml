include = ["signoff/puffin_ptr.limits.toml", "signoff/puffin_ptr_power.toml", "signoff/puffin_ptr_corners.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["pix_data[12]", "pix_data[13]", "pix_data[14]", "pix_data[15]"]
reason = "the range field is 16 bits wide, but a range is at most 16 x 255 = 4,080, so its top four bits are always 0"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/puffin_ptr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puffin_ptr_shift.sdc"]

# DECKS
# The kit's extra rules run on one core and take over an hour at this size; a release leaves them out
# above 10,000 cells, and so does every run here.
[decks]
extra_rules = false

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray"]
reason = "Gray-coded FIFO pointers change one bit per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_ready"]
reason = "the core side's ready flag is a level that changes only at reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_closed_n", "u_reset_control.fabric_closed_n"]
to = ["u_reset_control.u_core_reset_sync.meta", "u_reset_control.u_fabric_clear_sync.meta"]
reason = "the closed flags are levels of the fabric domain that fall once in_ready has fallen; each reaches the core through a two-flop synchronizer, so the core's reset and the fabric reset's clear of the read side land on core edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its two-flop synchronizer in the fabric domain, so in_ready falls, and every clear is asserted and released, on a clock edge"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage"]
to = ["u_ingress_fifo.out_data", "u_ingress_fifo.out_last"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

# POWER
# The workload's second frame gives the activity. The feed points, in signoff/puffin_ptr_power.toml,
# are where the chip's TopMetal2 straps cross the block's TopMetal1 straps of the same net. They are
# written by make power-sources, and make check-power-sources fails when they no longer match the grid.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# VIEWS
# make views-revA builds them ahead of sign-off.
[[rebuilt]]
committed = "views/revA/puffin_ptr.lef"
built = "build/views/revA/puffin_ptr.lef"

[[rebuilt]]
committed = "views/revA/puffin_ptr_*.lib"
built = "build/views/revA/puffin_ptr_*.lib"
