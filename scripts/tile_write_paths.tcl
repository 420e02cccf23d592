# Usage: openroad -no_init -exit scripts/tile_write_paths.tcl, with FLOW_DB set, and FLOW_SPEF for a routed database
source flow/settings.tcl
set estimate_layers [expr {[info exists estimate_layers] ? $estimate_layers : {}}]

# READ
# Slow corner only, as sign-off times setup.
read_db $::env(FLOW_DB)
foreach lib [concat $cell_lib(slow) $macro_lib(slow)] { read_liberty $lib }
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/puffin_ptr_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    if {[llength $estimate_layers]} { set_wire_rc -signal -layers $estimate_layers }
    estimate_parasitics -placement
}

# PATHS INTO THE MACROS
# Every macro input pin reached from the tile writer or the ingress side, with the worst slack to it.
set sources {u_tile_writer u_packet_parser u_ingress_fifo}
set starts [get_cells -quiet [lmap unit $sources { string cat $unit .* }]]
set starts [get_pins -quiet -of_objects $starts -filter "direction == output"]
if {![llength $starts]} { error "no register output found in $sources" }
set ends [get_pins -quiet u_*_bank*.u_sram/A_*]
if {![llength $ends]} { error "no macro input pin found" }
set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} { error "no timed path from $sources to a macro" }

set rows {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    regexp {^(u_[a-z]+_bank[0-9])\.u_sram/(A_[A-Z]+)} $end -> macro pin
    regexp {^(u_[a-z_]+)\.} $start -> unit
    dict lappend rows "$macro $pin" [list [get_property $path slack] $unit $start $end]
}
puts [format "%-16s %-7s %5s %9s  %s" macro pins count "worst ns" "worst start"]
set worst 1e9
dict for {key list} [lsort -stride 2 -index 0 $rows] {
    lassign $key macro pin
    set list [lsort -real -index 0 $list]
    lassign [lindex $list 0] slack unit start
    set worst [expr {min($worst, $slack)}]
    puts [format "%-16s %-7s %5d %9.3f  %s" $macro $pin [llength $list] $slack $start]
}
puts [format "paths from %s to macro pins: %d endpoints, worst slack %.3f ns" [join $sources {, }] [llength $paths] $worst]
