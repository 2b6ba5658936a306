# Threshold recovery on the routed wires

set stage recovery
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/stage_figures.tcl

# Time the routed database on the hold stage's extraction where it rerouted nets, or on
# the route stage's where it changed nothing. The make rule removes the hold stage's
# parasitics before that stage runs, so a file here is never an old one.
open_stage $out/5_route_hold.odb
set parasitics $out/5_route.spef
if {![file exists $parasitics]} {
    set parasitics $out/5_route_detailed.spef
}
progress "reading $parasitics"
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_constraints $flow_sdc

# candidates
# Every logic cell whose output has more setup slack at SS than the margin moves one
# step to a slower threshold: LVT to RVT and SLVT to LVT. Flops, clock gates, the
# clock tree's buffers and the hold cells keep theirs, since the tree was balanced
# with them and hold was met with them. The cells on either side must have that margin
# too: a slower twin loads its input nets a little more, and its slower output slew
# reaches the next cell's output, where the timer keeps the worst slew of all its
# inputs. Judged on its own output only, the first run lost 1.5 ps on the worst path,
# which no moved cell was on.
set recovery_margin_ps 60.0
set recovery_rounds 3
set db [ord::get_db]
set block [ord::get_db_block]

proc slower_twin {master_name} {
    if {[regexp {^(.+_ASAP7_75t_)L$} $master_name -> base]} {
        return ${base}R
    }
    if {[regexp {^(.+_ASAP7_75t_)SL$} $master_name -> base]} {
        return ${base}L
    }
    return ""
}

proc output_slack {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set slack [get_property [sta::find_pin [string map {\\ ""} [$inst getName]]/[[$pin getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc input_driver_slack {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set name [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
                set slack [get_property [sta::find_pin $name] slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set slack [get_property [sta::find_pin [$port getName]] slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

proc load_slack {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set slack [output_slack [$load getInst]]
                if {$slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

proc neighbour_slack {inst} {
    return [expr {min([input_driver_slack $inst], [load_slack $inst])}]
}

# the buffers, inverters and gates of both clock trees, down to the registers and SRAMs
proc clock_network {} {
    set block [ord::get_db_block]
    set cells {}
    set pending [lmap port {clk pclk} {$block findNet $port}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] &&
                ![dict exists $cells [$inst getName]]} {
                dict set cells [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}

proc recoverable {inst} {
    global clock_cells
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isFixed] || [string match hold* [$inst getName]] ||
        [dict exists $clock_cells [$inst getName]] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP|TIE|HB)} $name]} {
        return 0
    }
    return [expr {[slower_twin $name] ne ""}]
}

set clock_cells [clock_network]
progress "[dict size $clock_cells] clock tree cells keep their threshold"
set setup_before [corner_slack slow max]
set hold_before [corner_slack fast min]
set counts_before [cell_figures]
progress [format "before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
report_power -corner slow > $out/5_recovery_power_before.rpt

# swap, and take back the swaps on paths that fell under the margin
set swapped {}
for {set round 1} {$round <= $recovery_rounds} {incr round} {
    set moves 0
    foreach inst [$block getInsts] {
        if {[recoverable $inst] && [output_slack $inst] > $recovery_margin_ps &&
            [neighbour_slack $inst] > $recovery_margin_ps} {
            set from [[$inst getMaster] getName]
            $inst swapMaster [$db findMaster [slower_twin $from]]
            dict lappend swapped [$inst getName] $from
            incr moves
        }
    }
    set setup [corner_slack slow max]
    set undone 0
    if {$setup < $setup_before - 1.0} {
        dict for {name history} $swapped {
            set inst [$block findInst $name]
            if {[output_slack $inst] < $setup_before || [neighbour_slack $inst] < $setup_before} {
                $inst swapMaster [$db findMaster [lindex $history end]]
                set history [lrange $history 0 end-1]
                if {[llength $history]} {
                    dict set swapped $name $history
                } else {
                    dict unset swapped $name
                }
                incr undone
            }
        }
        set setup [corner_slack slow max]
    }
    progress [format "round %d: %d cells moved, %d taken back, setup %.1f ps at SS" $round $moves $undone $setup]
    if {$moves == 0} {
        break
    }
}

# check the limits
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
progress "$limit_misses slew and capacitance misses after the swaps"

report_power -corner slow > $out/5_recovery_power_after.rpt
set setup_after [corner_slack slow max]
set hold_after [corner_slack fast min]
set file [open $out/5_recovery.rpt w]
puts $file [format "setup_ss_ps %.1f %.1f" $setup_before $setup_after]
puts $file [format "hold_ff_ps %.1f %.1f" $hold_before $hold_after]
set by_move {}
dict for {name history} $swapped {
    set master [[[$block findInst $name] getMaster] getName]
    dict incr by_move "[regsub {.*_} [lindex $history 0] {}] [regsub {.*_} $master {}]"
}
dict for {move count} $by_move {
    puts $file "moved [join $move { to }] $count"
}
close $file
if {$limit_misses > 0} {
    error "$limit_misses slew or capacitance misses after the threshold swaps"
}
if {$setup_after < $setup_before - 1.0} {
    error [format "setup fell from %.1f to %.1f ps" $setup_before $setup_after]
}

# The swaps keep every footprint and pin, so the routes stay as they are.
write_db $out/5_route.odb.tmp
progress "database written"
