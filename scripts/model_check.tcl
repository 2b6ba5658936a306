# Port timing of one mode and corner, flat or through the timing model

source flow/$::env(DESIGN)/setup.tcl
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(CHECK_THREADS)

proc progress {text} {
    puts "model_check $::env(CHECK_MODE) $::corner $::side: $text"
    flush stdout
}

# read one corner's libraries
# Standard cells come first, so the session's units are ps and fF.
set libraries [dict create SS $lib_slow FF $lib_fast]
if {![dict exists $libraries $corner]} {
    error "no Liberty for corner $corner"
}

if {$side eq "flat"} {
    # read the routed block with its parasitics
    progress "reading $::env(CHECK_DATABASE)"
    read_db $::env(CHECK_DATABASE)
    define_corners $corner
    foreach lib [concat [dict get $libraries $corner] $macro_libs] {
        read_liberty $lib
    }
    read_spef $::env(CHECK_SPEF)
} else {
    # read the top around the timing model
    progress "reading $::env(CHECK_LIBERTY)"
    read_lef $tech_lef
    read_lef $::env(CHECK_LEF)
    define_corners $corner
    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
    read_liberty -max $::env(CHECK_LIBERTY)
    read_liberty -min $::env(CHECK_EARLY)
    read_verilog $::env(CHECK_TOP)
    link_design $::env(CHECK_TOP_NAME)
}
progress "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# clock the chains behind clock gates in shift mode
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so flat timing holds
# SE at 1 on the scan flops alone, as the views stage does for the shift models. scan_en
# has no budget and stays untimed.
if {$side eq "flat" && $::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
    if {![llength $scan_flops]} {
        error "no SDFH scan flops in $::env(CHECK_DATABASE)"
    }
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    progress "SE held at 1 on [llength $scan_flops] scan flops"
}

# find the worst slack of each port group
# OpenSTA frees the paths of one search at the next, so each search is read at once.
proc worst_path {direction ports delay} {
    set worst {}
    if {![llength $ports]} {
        return $worst
    }
    foreach path [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set pins [[$path path] pins]
            set worst [list $slack "[get_full_name [lindex $pins end]] -> [get_full_name [lindex $pins 0]]"]
        }
    }
    return $worst
}

proc report_groups {output kind} {
    foreach {group patterns} $::env(CHECK_GROUPS) {
        set inputs {}
        set outputs {}
        foreach port [get_ports -quiet $patterns] {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
        foreach {check delay} {setup max hold min} {
            foreach {direction worst} [list in [worst_path -from $inputs $delay] out [worst_path -to $outputs $delay]] {
                if {![llength $worst]} {
                    set worst {none {}}
                }
                puts $output [join [list $kind $group/$direction $check {*}$worst] \t]
            }
        }
    }
}

set output [open $::env(CHECK_OUT) w]
report_groups $output slack

# find each reference register's clock arrival
# A flat budget launches or captures at the reference register's late arrival for setup
# and its early arrival for hold, derates included, so the top gets both.
if {$side eq "flat"} {
    foreach {clock pin} $::env(CHECK_REFERENCES) {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set times {}
        foreach delay {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
            if {$path eq "NULL" || $path eq ""} {
                error "no $delay arrival of $clock at $pin"
            }
            lappend times [format %.3f [sta::time_sta_ui [$path arrival]]]
        }
        puts $output [join [list reference $clock {*}$times] \t]
    }
}

# report the arrival at the pins that every input port drives
# Each port's driver sees the port's wires and pins in flat timing and one pin capacitance
# of the model at the top, and the check's bound takes the difference. Unread inputs
# drive nothing.
foreach port [all_inputs] {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    if {![llength $loads]} {
        continue
    }
    foreach delay {max min} {
        foreach edge {rise fall} {
            set times {}
            foreach pin $loads {
                set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $delay]
                if {$path ne "NULL"} {
                    lappend times [sta::time_sta_ui [$path arrival]]
                }
            }
            if {[llength $times]} {
                set time [tcl::mathfunc::$delay {*}$times]
                puts $output [join [list port $name $delay $edge [format %.3f $time]] \t]
            }
        }
    }
}

# find the ports that have a check or a clock-to-output arc
# Paths from an input straight to an output are cut first, so that a path left from an
# input ends at a check and a path left at an output starts at a clock. This comes last,
# because the cut changes the slacks above.
set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
foreach port [all_inputs -no_clocks] {
    foreach {check delay} {setup max hold min} {
        set found [llength [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
        puts $output [join [list arc [get_full_name $port] $check [expr {$found > 0}]] \t]
    }
}
foreach port [all_outputs] {
    foreach {check delay} {late max early min} {
        set found [llength [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
        puts $output [join [list arc [get_full_name $port] $check [expr {$found > 0}]] \t]
    }
}
progress "arcs of every port found"

close $output
progress "done"
