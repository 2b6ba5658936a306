# Stage checks

# Each check returns the number of faults it found and prints them.

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set faults 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is [$macro getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "macro $name lies outside the die"
            incr faults
        }
        if {([$box xMin] - [$die xMin]) % $site_width != 0} {
            puts "macro $name is off the site grid"
            incr faults
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    return $faults
}

proc check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL"} {
                puts "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
                incr faults
            } elseif {[$net getSigType] ne $type} {
                puts "supply pin [$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
                incr faults
            }
        }
    }
    return $faults
}

proc check_grid {args} {
    set faults 0
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            puts "power grid $net: $message"
            incr faults
        }
    }
    return $faults
}

proc check_unconstrained {} {
    set text [sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}]
    set report [string trim $report]
    if {$report ne ""} {
        puts $report
        return 1
    }
    return 0
}

# stop the stage if any check failed
proc require {name faults} {
    if {$faults} {
        error "$name: $faults fault(s)"
    }
    progress "$name: clean"
}
