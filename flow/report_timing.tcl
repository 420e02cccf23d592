source flow/libraries.tcl
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set report_name $::env(FLOW_REPORT)
estimate_parasitics -placement

# SLACK BY CLOCK
set report [open $report_name.txt w]
foreach clock {core_clk fabric_clk} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set capture [get_property $path_end endpoint_clock]
        if {$capture eq "NULL" || [get_name $capture] ne $clock} continue
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "%s setup WNS %.3f ns TNS %.3f ns failing endpoints %d" $clock $worst $total $failing]
}
puts $report [format "hold worst slack %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $report [format "setup worst slack %.3f ns, total negative %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
foreach {stage option pins} {
    "SRAM read" -through {*/A_DOUT*}
    "SRAM address" -to {*/A_ADDR* */A_MEN */A_WEN}
} {
    set path [find_timing_paths -path_delay max $option [get_pins $pins]]
    puts $report [format "%s setup worst slack %.3f ns" $stage [get_property $path slack]]
}
close $report

# SRAM OUTPUT LOAD
# Load on every A_DOUT pin at the slow corner, from the placement estimate, worst first.
set loads [lmap pin [get_pins */A_DOUT*] {
    list [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}] [get_full_name $pin]
}]
if {![llength $loads]} { error "no A_DOUT pin found" }
set report [open $report_name.sram w]
foreach load [lsort -real -decreasing -index 0 $loads] {
    puts $report [format "%-36s %6.2f fF" [lindex $load 1] [lindex $load 0]]
}
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_name.paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_name.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_name.electrical
