# Mokolo-SGM clock trees

set block [ord::get_db_block]

# tree cells and wires
# Clock nets route on M4 to M7. The platform's clock estimate (51 ohm/um) is nearly three
# times M5's, so the tree is sized with M5's values.
set clock_buffer BUFx12_ASAP7_75t_L
set_wire_rc -clock -layer M5

# detach the SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, with an arrival far
# from the flops'. They are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set clock_net [$pin getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ne "clk"} {
        error "[$inst getName]/clk is not on clk"
    }
    $pin disconnect
    lappend sram_clock_pins $inst
}
progress "[llength $sram_clock_pins] SRAM clock pins detached"

# build the trees of clk and pclk
# Non-default rules are left off, because repair_timing after the tree can stop on them
# with ODB-0445.
progress "building the clock trees"
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none

# break long clock wires
# Some gated nets reach registers spread over the block (the sequencer's SRAM addresses)
# from one buffer, and their clock pins went over the 60 ps slew limit at TT. The repair
# is held to LVT buffers like the rest of the tree.
set other_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL}]
set_dont_use $other_buffers
repair_clock_nets -max_wire_length 60
unset_dont_use $other_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals of a rising clk edge at a pin, in ps by corner, as the sign-off mean counts them.
proc clock_arrivals {pin_name {update 1}} {
    if {$update} {
        sta::worst_slack_cmd max
    }
    set vertex [lindex [[sta::find_pin [string map {\\ ""} $pin_name]] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk]} {
        return {}
    }
    return [dict map {corner time} [dict get $times clk] {expr {$time * 1e12}}]
}

proc clock_arrival {pin_name corner} {
    set times [clock_arrivals $pin_name]
    if {![dict exists $times $corner]} {
        error "no clk arrival at $pin_name"
    }
    return [dict get $times $corner]
}

# M5 wire of the given length from a BUFx12, in ps
proc branch_wire_ps {length} {
    set resistance 0.0193
    set capacitance 0.1716
    set driver 0.25
    return [expr {0.5 * $resistance * $capacitance * $length * $length + $driver * $capacitance * $length}]
}

proc distance_to_net {net x y} {
    set nearest 1e12
    foreach pin [$net getITerms] {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return [ord::dbu_to_microns $nearest]
}

# find the ungated branches of the register tree
# Only nets that clk reaches through buffers alone can feed an SRAM, since a net behind
# a clock gate would stop the SRAM's clock with the gate.
set flop_mean [mean_clock_arrival clk slow]
set branches {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend pending $output
        set times [clock_arrivals "[$inst getName]/Y"]
        if {[dict exists $times slow]} {
            lappend branches [list $output [dict get $times slow]]
        }
    }
}
progress [format "flops' mean arrival %.1f ps at SS, %d ungated tree nets" $flop_mean [llength $branches]]

# hang each SRAM on an early branch
# Each SRAM gets a buffer beside its clock pin, fed from the tree net that brings the pin
# about 40 ps ahead of the flops' mean. The early clock gives the SRAM inputs their 50 ps
# of hold, and the read paths, whose data leaves the SRAM 218 ps after its clock, gain
# the same time. The write paths lose it, but they start at staging flops with little
# logic ahead.
set sram_clock_lead_ps 40.0
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_clock_report {}
set buffer_delay 20.0
foreach inst $sram_clock_pins {
    set role [lindex [split [$inst getName] .] 0]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clearance [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set buffer_x [expr {[$box xMin] - $clearance - [$sram_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $clearance}]
    }

    set buffer [odb::dbInst_create $block $sram_buffer_master ${role}_clock_buffer]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block ${role}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net

    # Predict each branch's arrival at the pin from its driver, the buffer's own delay
    # learnt on the trials so far, and the Elmore delay of a new M5 wire to the buffer.
    # Try the best prediction, and keep the best measurement.
    set target [expr {$flop_mean - $sram_clock_lead_ps}]
    set candidates {}
    foreach branch $branches {
        lassign $branch net driver_arrival
        set distance [distance_to_net $net $buffer_x $pin_y]
        if {$distance <= 150.0} {
            lappend candidates [list $net $driver_arrival [branch_wire_ps $distance]]
        }
    }
    set best {}
    set tried {}
    for {set trial 0} {$trial < 4} {incr trial} {
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net driver_arrival wire
            if {[$net getName] ni $tried} {
                set miss [expr {abs($driver_arrival + $wire + $buffer_delay - $target)}]
                lappend ranked [list $miss $net $driver_arrival $wire]
            }
        }
        if {![llength $ranked]} {
            break
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] miss net driver_arrival wire
        lappend tried [$net getName]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival "[$inst getName]/clk" slow]
        set buffer_delay [expr {$arrival - $driver_arrival - $wire}]
        set error [expr {$arrival - $target}]
        if {![llength $best] || abs($error) < abs([lindex $best 1])} {
            set best [list $net $error]
        }
        if {abs($error) <= 6.0} {
            break
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best net error
    if {[[$buffer findITerm A] getNet] ne $net} {
        [$buffer findITerm A] connect $net
    }
    progress [format "%s clock from %s, %.1f ps from its target after %d trials" \
        $role [$net getName] $error [llength $tried]]
    lappend sram_clock_report $role [$inst getName]/clk [$net getName]
}
estimate_parasitics -placement

# Registers on port paths, as database instances. The scan enable is left out, since
# every mode holds it, and so are the clock gates, which sign-off does not count.
proc port_registers {} {
    set found {}
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|pclk|scan_en)$}]
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1] {
        set inst [[get_property $path_end endpoint] instance]
        dict set found [get_full_name $inst] [sta::sta_to_db_inst $inst]
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1000] {
        set start [get_property $path_end startpoint]
        if {![$start is_top_level_port]} {
            dict set found [get_full_name [$start instance]] [sta::sta_to_db_inst [$start instance]]
        }
    }
    return [lmap inst [dict values $found] {
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set inst
    }]
}

# The nets of a register's clock domain: the net of its clock gate, or clk, and every net
# below it through buffers, leaving out the SRAM branches.
proc domain_nets {clock_net} {
    set net $clock_net
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set macro 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] isBlock]} {
                set macro 1
            } elseif {[$pin isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {!$macro} {
            lappend nets $net
        }
    }
    return $nets
}

# trim the port registers
# Sign-off holds each register on a port path to 5% of the period (47 ps) from the mean
# arrival, and the tree leaves a few behind clock gates further off. Each one more than
# 35 ps off moves to the nearby net of its own clock domain whose arrival is nearest the
# mean. Its gate, and so its function, stays the same.
set port_trim_ps 35.0
set flop_mean [mean_clock_arrival clk slow]
set port_clock_pins {}
foreach inst [port_registers] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [dict exists [clock_arrivals [$inst getName]/CLK 0] slow]} {
        lappend port_clock_pins $pin
    }
}
progress "[llength $port_clock_pins] port registers on clk"
set trimmed {}
for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set moves {}
    foreach pin $port_clock_pins {
        set inst [$pin getInst]
        set off [expr {[dict get [clock_arrivals [$inst getName]/CLK 0] slow] - $flop_mean}]
        if {abs($off) <= $port_trim_ps} {
            continue
        }
        set here [$pin getNet]
        set here_driver [$here getFirstOutput]
        set pin_delay [expr {$off + $flop_mean - [dict get [clock_arrivals \
            [[$here_driver getInst] getName]/[[$here_driver getMTerm] getName] 0] slow]}]
        lassign [$inst getLocation] x y
        set best [list [expr {abs($off) - 5.0}] {}]
        foreach net [domain_nets $here] {
            set driver [$net getFirstOutput]
            if {$net eq $here || $driver eq "NULL" || [dict exists $trimmed [$inst getName],[$net getName]]} {
                continue
            }
            set distance [distance_to_net $net $x $y]
            set times [clock_arrivals [[$driver getInst] getName]/[[$driver getMTerm] getName] 0]
            if {$distance > 25.0 || ![dict exists $times slow]} {
                continue
            }
            set miss [expr {abs([dict get $times slow] + $pin_delay + [branch_wire_ps $distance] - $flop_mean)}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $net]
            }
        }
        lassign $best miss net
        if {$net ne ""} {
            lappend moves $pin $net
            dict set trimmed [$inst getName],[$net getName] 1
            progress [format "%s moves from %s, %.1f ps off, to %s" [$inst getName] [$here getName] $off [$net getName]]
        }
    }
    if {![llength $moves]} {
        break
    }
    foreach {pin net} $moves {
        $pin connect $net
    }
    estimate_parasitics -placement
}

# repair margins after the tree
# Hold keeps 10 ps in hand, because hold inside a block reads 4 to 6 ps worse in flat
# timing at the SoC top than in the block alone.
set cts_setup_margin_ps 0
set cts_hold_margin_ps 10
