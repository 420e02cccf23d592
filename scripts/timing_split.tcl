source flow/settings.tcl
source flow/settings_backend.tcl
set mode $::env(SPLIT_MODE)
set corners $::env(SPLIT_CORNERS)
set session $::env(SPLIT_SESSION)
set endpoints $::env(SPLIT_ENDPOINTS)
set out $::env(SPLIT_OUT)
set_thread_count [expr {[info exists ::env(SPLIT_THREADS)] ? $::env(SPLIT_THREADS) : 2}]

# LIBERTY REVISION
# The flow platform's copy of the standard-cell Liberty is revision 0.1.3, the kit's is 0.1.4.
if {$::env(SPLIT_LIBERTY) eq "platform"} {
  foreach corner {slow fast} {
    set cell_lib($corner) $platform_dir/lib/[file tail $cell_lib($corner)]
  }
} elseif {$::env(SPLIT_LIBERTY) ne "kit"} {
  error "SPLIT_LIBERTY must be kit or platform"
}

# PARASITICS
# SPLIT_SPEF names one file for each corner. With SPLIT_CAP_SCALE set, a copy with the flow's
# per-corner C_UNIT is read instead, as flow/eco_check.tcl writes it.
array set spef $::env(SPLIT_SPEF)
file mkdir [file dirname $out]
if {[info exists ::env(SPLIT_CAP_SCALE)] && $::env(SPLIT_CAP_SCALE)} {
  foreach corner $corners {
    set file [open $spef($corner)]
    set text [read $file]
    close $file
    set scaled [file rootname $out]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $eco_cap_scale($corner) PF"]
    close $file
    set spef($corner) $scaled
  }
}
foreach corner $corners {
  if {![file exists $spef($corner)]} { error "no SPEF for corner $corner" }
}

# FLOW SESSION
# Both corners in one session with the SDC read ahead of the parasitics, as flow/finish.tcl does.
if {$session eq "flow"} {
  read_db $::env(SPLIT_DB)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty -corner $corner $lib }
  }
  set ::clock_tree_built 1
  read_sdc [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
  source $rc_script
  foreach corner $corners { read_spef -corner $corner $spef($corner) }
  set report_corners $corners

# SIGN-OFF SESSION
# One corner, parasitics read before the SDC and again after it, on-chip variation with recovery,
# removal and clock gating checks, as sign-off's own timing sessions run.
} elseif {$session eq "signoff"} {
  if {[llength $corners] != 1} { error "a sign-off session holds exactly one corner" }
  set corner [lindex $corners 0]
  foreach lib [concat $cell_lib($corner) $macro_lib($corner)] { read_liberty $lib }
  read_db $::env(SPLIT_DB)
  read_spef $spef($corner)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source [set ${mode}_sdc]
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef($corner)
  set report_corners {{}}
} else {
  error "SPLIT_SESSION must be flow or signoff"
}

# ENDPOINT SLACK
set report [open $out w]
file delete [file rootname $out].paths
foreach report_corner $report_corners {
  set option [expr {$report_corner eq "" ? {} : [list -corner $report_corner]}]
  set label [expr {$report_corner eq "" ? $corner : $report_corner}]
  foreach {side pin} $endpoints {
    set path [find_timing_paths -to [get_pins $pin] -path_delay $side {*}$option]
    if {![llength $path]} { error "no $side path to $pin at $label" }
    set start [get_full_name [get_property $path startpoint]]
    puts $report [format "%s %s %s %s %.4f %s" $mode $label $side $pin [get_property $path slack] $start]
    report_checks -to [get_pins $pin] -path_delay $side {*}$option -format full_clock_expanded \
      -fields {slew cap} -digits 4 >> [file rootname $out].paths
  }
}
close $report
