# Scan insertion

# Replace every plain flop by its scan twin and put its SE on scan_en.
# A new instance is made for each flop, because odb swaps masters only between
# cells with the same pins. It takes the old name, so registers keep their names.
proc swap_scan_flops {enable_port} {
    global scan_flop_pairs
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} {
            continue
        }
        if {![dict exists $scan_flop_pairs $plain]} {
            error "no scan twin for $master"
        }
        set twin [$db findMaster [dict get $scan_flop_pairs $plain]$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

# Move the test enable of every clock gate from its tie cell to scan_en.
proc connect_gate_enables {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $enable} {
            continue
        }
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set ties [$driver getInst] $net
                }
            }
            $pin disconnect
        }
        $pin connect $enable
        incr count
    }
    remove_idle_ties $ties
    return $count
}

# Delete tie cells whose nets have lost every load.
proc remove_idle_ties {ties} {
    dict for {tie net} $ties {
        if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

# Delete the cells that drive only this net, and those behind them that then drive nothing.
proc remove_dead_logic {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        foreach driver $drivers {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pending [$pin getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# Find the flop that a synchronizer's first stage feeds, through the logic between them.
proc next_stage {flop} {
    set pending [list [[$flop findITerm QN] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {$inst eq $flop || [$pin isOutputSignal] || [dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    error "no second stage after [$flop getName]"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops as a U: up the west half of their span and down the east half,
# so that both ends of the chain lie at the south edge, beside the scan pins.
proc u_order {units} {
    set by_x [lsort -integer -index 1 $units]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}

# Stitch the chains by location. Each clock gets its share of the chains and its flops
# are cut into vertical stripes of equal count, one stripe a chain, west to east. A
# synchronizer's first stage always shifts straight into its second stage.
proc stitch_scan_chains {chain_clocks first_stage_pattern order_file} {
    global scan_max_flops
    set block [ord::get_db_block]
    set chain 0
    set file [open $order_file w]
    puts $file "chain\tposition\tclock\tinstance"
    set summary {}
    foreach {clock count} $chain_clocks {
        set units {}
        set followers {}
        set flops {}
        foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
            set inst [sta::sta_to_db_inst $register]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        foreach inst $flops {
            if {[string match $first_stage_pattern [$inst getName]]} {
                dict set followers $inst [next_stage $inst]
            }
        }
        set following [dict values $followers]
        progress "$clock: [llength $flops] scan flops, [dict size $followers] synchronizers"
        foreach inst $flops {
            if {$inst ni $following} {
                lappend units [concat [list $inst] [location $inst]]
            }
        }
        set units [lsort -integer -index 1 $units]
        set start 0
        for {set stripe 0} {$stripe < $count} {incr stripe} {
            set end [expr {($stripe + 1) * [llength $units] / $count}]
            set order {}
            foreach unit [u_order [lrange $units $start [expr {$end - 1}]]] {
                set inst [lindex $unit 0]
                lappend order $inst
                if {[dict exists $followers $inst]} {
                    lappend order [dict get $followers $inst]
                }
            }
            set start $end
            connect_chain $chain $order
            set position 0
            foreach inst $order {
                puts $file "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
                incr position
            }
            if {[llength $order] > $scan_max_flops} {
                progress "chain $chain on $clock has [llength $order] flops, over $scan_max_flops"
            }
            lappend summary [llength $order]
            incr chain
        }
    }
    close $file
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {[tcl::mathop::+ {*}$summary] != $scan_flops} {
        error "chains hold [tcl::mathop::+ {*}$summary] of $scan_flops scan flops"
    }
    return $summary
}

proc connect_chain {chain order} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output_pin [$inst findITerm QN]
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output_pin connect $net
        }
    }
    set tie [$output getNet]
    $output disconnect
    if {$tie ne "NULL"} {
        remove_dead_logic $tie
    }
    $output connect $net
}
