proc find_macro {master wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[^A-Za-z0-9_\])${wrapper}\[^A-Za-z0-9_\].*u_sram\$" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one $master in $wrapper, found [llength $found]" }
    return [lindex $found 0]
}

proc ports_like {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return [lsort -dictionary $names]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
