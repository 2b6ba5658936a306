# Mokolo-SGM release 1.2 settings
#
# Release 1.2 implements the 1.1 netlist again in the 1.0 outline. Its settings are those of
# 1.0, read from the 1.0 design folder beside this one, with the changes below. The stages
# find this folder as flow/mokolo_sgm inside the 1.2 source folder, so the base is found
# through the link's target.

set release_1_0_flow [file join [file dirname [file normalize [info script]]] .. mokolo_sgm]
source [file join $release_1_0_flow setup.tcl]

# setup repair of the route stage
# The specification's goal for 1.2 is 18 ps of setup slack at SS after sign-off, and the
# route stage repairs on the global routes to a margin of 0. Setup came out 20 to 45 ps
# better after detailed routing than at global route on this kit, which would leave the
# goal resting on that gain alone, so release 1.2 repairs on the global routes to a
# margin of 10 ps.
set ::route_setup_margin_1_2_ps 10

# On the 1.2 clock-tree database, repair_timing -setup stopped with a segmentation fault
# in its threshold-swap move (setupMoveSequence) before its first iteration, also with
# the HB hold cells swapped for buffers; without that move it repaired. The route stage
# therefore repairs setup without it, and the threshold recovery after the route does
# the swaps that pay.
if {[info exists stage] && $stage eq "route" && [info commands repair_timing] ne ""} {
    rename repair_timing repair_timing_with_vt_swap
    proc repair_timing {args} {
        if {"-setup" in $args} {
            lappend args -skip_vt_swap
            set at [lsearch -exact $args -setup_margin]
            if {$at >= 0} {
                set given [lindex $args [expr {$at + 1}]]
                lset args [expr {$at + 1}] [expr {max($given, $::route_setup_margin_1_2_ps)}]
            }
        }
        repair_timing_with_vt_swap {*}$args
    }
}

# detailed routing of the hold repair
# After 71 hold cells on the routed 1.2 wires, the router's incremental run stopped with
# DRT-1231 (a pin without an access point) at u_path_top_right.u_rf.entry[33]_reg/SI.
# Each time, the wires of every net on the register named are removed too and the route
# runs again. Once was enough, and the route ended with no violation.
if {[info exists stage] && $stage eq "route hold" && [info commands detailed_route] ne ""} {
    rename detailed_route detailed_route_once
    proc detailed_route {args} {
        set block [ord::get_db_block]
        for {set attempt 1} {$attempt <= 10} {incr attempt} {
            utl::teeStringBegin
            set failed [catch {detailed_route_once {*}$args} message]
            set text [utl::teeStringEnd]
            if {!$failed} {
                return
            }
            if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> name pin]} {
                error $message
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no instance $name, which DRT-1231 names"
            }
            set nets {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend nets [$net getName]
                }
            }
            puts "route hold: $name/$pin has no access point, routing again without the wires of [join $nets {, }]"
        }
        error "detailed route still stops with DRT-1231 after 10 attempts"
    }
}
