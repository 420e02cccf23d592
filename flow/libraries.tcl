source flow/settings.tcl
set_thread_count $thread_count
read_liberty $cell_lib(slow)
foreach lib $macro_lib(slow) { read_liberty $lib }
