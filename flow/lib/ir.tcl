# Static drop analysis

# Feed each rail at its points, load the macros with their given power and report the
# worst drop of each rail against the limit. Cells without a power figure draw nothing.
proc analyze_drop {feed_points macro_power voltage limit_pct report_file} {
    global out
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set power [expr {[dict exists $macro_power $master] ? [dict get $macro_power $master] : 1e-12}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }

    # Each point is a square as wide as the strap that it sits on.
    set rows {}
    foreach {net level} [list VDD $voltage VSS 0.0] {
        set_pdnsim_net_voltage -net $net -voltage $level
        set sources $out/feed_$net.csv
        set file [open $sources w]
        foreach point [dict get $feed_points $net] {
            lassign $point x y size
            puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $level]
        }
        close $file

        utl::teeStringBegin
        analyze_power_grid -net $net -vsrc $sources -corner slow -voltage_file $out/drop_$net.csv
        set text [utl::teeStringEnd]
        if {![regexp {Worstcase IR drop: *(\S+) V} $text -> drop] ||
            ![regexp {Percentage drop *: *(\S+) %} $text -> percent] ||
            ![regexp {Total power *: *(\S+) W} $text -> power]} {
            error "no drop figures for $net"
        }
        set verdict [expr {$percent <= $limit_pct ? "within" : "OVER"}]
        lappend rows [format "%-4s %8.2f %9.2f %7.2f%%  %s the %.1f%% limit" \
            $net [expr {$power * 1e3}] [expr {$drop * 1e3}] $percent $verdict $limit_pct]
    }

    set file [open $report_file w]
    set header [format "%-4s %8s %9s %8s" rail power_mw drop_mv drop]
    puts $file $header
    progress $header
    foreach row $rows {
        puts $file $row
        progress $row
    }
    close $file
}
