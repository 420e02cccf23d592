# REVISION B
# Four threads, so that the ECO can run beside another flow on the same machine.
set thread_count 4
set pixel_channel {u_albedo_bank3 u_albedo_bank2}
set run_buffer sg13g2_buf_4
# Added, moved, resized and removed standard cells together, over revision A's standard cells, fill aside.
set change_limit 0.05
# Rounds of the reroute that may release held signal nets beside the changed cells.
set release_rounds 3
