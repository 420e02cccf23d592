source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set_thread_count 4

# READ
# Only this corner's Liberty is loaded. With both corners in one session the fast model would take
# the slow corner's clock-to-output times.
read_db $::env(VIEWS_DB)/final.odb
foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty $lib }
read_spef $::env(VIEWS_OUT)/${top}_$corner.spef

# CONSTRAINTS
# The SDC places its port budgets at the mean clock arrival of the port registers, so it is read
# after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

# MODEL
regexp {_(slow|fast)_([^/]*)\.lib$} $cell_lib($corner) -> name condition
write_timing_model -library_name ${top}_${corner}_$condition -cell_name $top \
  $::env(VIEWS_OUT)/raw/${top}_${corner}_$condition.lib
