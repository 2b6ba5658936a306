# Stage reports

proc captured {command} {
    utl::teeStringBegin
    uplevel #0 $command
    return [utl::teeStringEnd]
}

proc figure {pattern text name} {
    if {![regexp $pattern $text -> value]} {
        error "no $name in: $text"
    }
    return $value
}

# The unit of a pin is the first part of its instance name, "port" at the boundary and
# "top" for cells that the flow added.
proc unit_of {pin_name} {
    if {![string match */* $pin_name]} {
        return port
    }
    set instance [lindex [split $pin_name /] 0]
    if {![string match *.* $instance]} {
        return top
    }
    return [lindex [split $instance .] 0]
}

proc worst_paths_by_unit {count file_name} {
    set pairs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set slack [get_property $path_end slack]
        set from [unit_of [get_full_name [get_property $path_end startpoint]]]
        set to [unit_of [get_full_name [get_property $path_end endpoint]]]
        set key "$from -> $to"
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list 0 $slack]
        }
        lassign [dict get $pairs $key] paths worst
        dict set pairs $key [list [incr paths] [expr {min($worst, $slack)}]]
    }
    set file [open $file_name w]
    puts $file [format "%-40s %6s %10s" "start unit -> end unit" paths worst_ps]
    foreach key [lsort -command {apply {{a b} {
        upvar pairs pairs
        expr {[lindex [dict get $pairs $a] 1] < [lindex [dict get $pairs $b] 1] ? -1 : 1}
    }}} [dict keys $pairs]] {
        lassign [dict get $pairs $key] paths worst
        puts $file [format "%-40s %6d %10.1f" $key $paths $worst]
    }
    close $file
}

# Count the standard cells by flavour, taps left out.
proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# Write the reports of a placed stage and print its figures.
proc place_reports {route_log} {
    global out stage slvt_limit_pct

    set wns [figure {worst slack max (\S+)} [captured {report_worst_slack -max}] "setup slack"]
    set tns [figure {tns max (\S+)} [captured {report_tns -max}] "total negative slack"]
    set hold [figure {worst slack min (\S+)} [captured {report_worst_slack -min}] "hold slack"]
    set area_text [captured report_design_area]
    set area [figure {Design area (\S+) um\^2} $area_text "design area"]
    set utilization [figure {(\S+)% utilization} $area_text utilization]
    set overflow [figure {Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log "route overflow"]
    set counts [vt_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]

    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/3_place_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/3_place_hold.rpt
    worst_paths_by_unit 2000 $out/3_place_units.rpt

    set file [open $out/3_place_figures.rpt w]
    foreach {name value} [list wns_ps $wns tns_ps $tns hold_ps $hold overflow $overflow \
                              area_um2 $area utilization_pct $utilization cells $cells \
                              slvt_cells [dict get $counts SL] slvt_pct [format %.1f $slvt_pct]] {
        puts $file "$name $value"
        progress "$name $value"
    }
    close $file
    if {$slvt_pct > $slvt_limit_pct} {
        error "SLVT share $slvt_pct% is over $slvt_limit_pct%"
    }
}
