# Mokolo-SGM release 1.2 clock trees

set block [ord::get_db_block]
set db [ord::get_db]

# tree cells and wires
# Clock nets are estimated with M5's values, which the platform's clock estimate
# overstates nearly threefold.
set root_cell BUFx16f_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell_name BUFx12f_ASAP7_75t_L
set group_cell BUFx6f_ASAP7_75t_L
set leaf_cell BUFx6f_ASAP7_75t_L
set sram_cell BUFx16f_ASAP7_75t_L
set_wire_rc -clock -layer M5

# tree shape (specification, Clock plan)
set leaf_size 24
set leaf_span_um 36.0
set group_size 6
set group_span_um 50.0
set tap_size 8
set tap_span_um 120.0
set trunk_fanout 5
set repeater_um 100.0

# Split points {object x y} into count groups of near-equal size by cutting across the
# longer side of their bounding box, again and again.
proc split_groups {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set first_count [expr {$count / 2}]
    set cut [expr {int(round([llength $points] * double($first_count) / $count))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# The middle of the points' bounding box, where a trunk buffer sees its farthest loads
# equally far.
proc middle_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc span_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Cluster points into groups of at most size points whose bounding box spans at most
# span um (width plus height), halving any group that spans more.
proc cluster {points size span} {
    set pending [split_groups $points [expr {([llength $points] + $size - 1) / $size}]]
    set groups {}
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $group] > 1 && [span_of $group] > $span} {
            lappend pending {*}[split_groups $group 2]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

proc pin_point {pin} {
    set box [[$pin getInst] getBBox]
    return [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
    return [list $x $y]
}

# Place a clock buffer at a point and move the given input pins onto its output net.
# The net takes the buffer's name with _net added, because Verilog refuses an instance
# and a net of one name in a module, and the written netlist would not compile.
proc add_clock_buffer {name master_name x y loads} {
    global block db
    set master [$db findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $buffer
}

# Drive clusters of the given pins, each from a new buffer at the cluster's centre, and
# return the new buffers' input pins.
proc drive_groups {prefix master_name pins size span {place centre_of}} {
    set inputs {}
    set index 0
    foreach group [cluster [lmap pin $pins {pin_point $pin}] $size $span] {
        lassign [$place $group] x y
        set buffer [add_clock_buffer ${prefix}_$index $master_name $x $y [lmap point $group {lindex $point 0}]]
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

proc input_pins {net} {
    return [lmap pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set pin
    }]
}

# Size each clock gate for the load of its leaf net, about 1 fF a leaf buffer and
# 0.17 fF a micron of wire, so that each gate takes about 35 ps at SS. The DC gates
# drive twice as hard for a CLK pin of 5.7 fF, against 2.1 fF.
proc size_clock_gate {gate} {
    global db
    set net [[$gate findITerm GCLK] getNet]
    set box [$net getTermBBox]
    set wire [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set load [expr {1.0 * ([llength [$net getITerms]] - 1) + 0.17 * $wire}]
    foreach {limit size} {5 x1 10 x3 18 x5 26 x6p67DC 1e9 x8DC} {
        if {$load < $limit} {
            break
        }
    }
    set master [$db findMaster ICG${size}_ASAP7_75t_L]
    if {[[$gate getMaster] getName] ne [$master getName]} {
        $gate swapMaster $master
    }
}

# Drive a pin from a point through repeaters at most repeater_um apart, and return the
# input pin of the first one, or the pin itself when the way is short.
proc add_repeaters {prefix master_name x y pin} {
    global repeater_um
    set box [[$pin getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    set count [expr {int(ceil($distance / $repeater_um)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [add_clock_buffer ${prefix}_$index $master_name [expr {round($x + ($pin_x - $x) * $fraction)}] \
            [expr {round($y + ($pin_y - $y) * $fraction)}] [list $pin]]
        set pin [$repeater findITerm A]
    }
    return $pin
}

# Build one clock's tree under its port: leaf buffers over clusters of flops, a clock
# gate or a group buffer above each leaf, tap buffers over the gates and groups of a
# region, trunk buffers over the taps, and a root beside the port that reaches the
# trunk through repeaters. Returns the root buffer.
proc build_clock_tree {clock} {
    global block leaf_cell group_cell tap_cell_name trunk_cell root_cell trunk_fanout
    global leaf_size leaf_span_um group_size group_span_um tap_size tap_span_um
    set port_net [$block findNet $clock]
    set gates {}
    set free {}
    foreach pin [input_pins $port_net] {
        if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
            lappend gates [$pin getInst]
        } else {
            lappend free $pin
        }
    }

    # leaves under each clock gate
    set level_a {}
    set leaves 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set inputs [drive_groups ${clock}_leaf_[$gated getId] $leaf_cell [input_pins $gated] $leaf_size $leaf_span_um]
        foreach input $inputs {
            $input connect $gated
        }
        size_clock_gate $gate
        incr leaves [llength $inputs]
        lappend level_a [$gate findITerm CLK]
    }

    # leaves and groups of the ungated flops
    set free_leaves [drive_groups ${clock}_leaf $leaf_cell $free $leaf_size $leaf_span_um]
    set groups [drive_groups ${clock}_group $group_cell $free_leaves $group_size $group_span_um]
    incr leaves [llength $free_leaves]
    lappend level_a {*}$groups

    # taps and trunk
    set level [drive_groups ${clock}_tap $tap_cell_name $level_a $tap_size $tap_span_um]
    set taps [llength $level]
    set depth 0
    while {[llength $level] > 1} {
        incr depth
        set level [drive_groups ${clock}_trunk$depth $trunk_cell $level $trunk_fanout 1e9 middle_of]
    }

    # root beside the port
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + [ord::microns_to_dbu 4.0]}]
    set spine [add_repeaters ${clock}_spine $trunk_cell $x $y [lindex $level 0]]
    set root [add_clock_buffer ${clock}_root $root_cell $x $y [list $spine]]
    [$root findITerm A] connect $port_net
    progress "$clock: [llength $gates] clock gates, [llength $free] ungated sinks, $leaves leaves,\
        [llength $groups] groups, $taps taps, $depth trunk levels"
    return $root
}

# detach the SRAM clock pins
# They get a branch of their own, built after the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
            error "[$inst getName]/clk is not on clk"
        }
        $pin disconnect
        lappend sram_pins $pin
    }
}
progress "[llength $sram_pins] SRAM clock pins detached"

# build the register trees
set clk_root [build_clock_tree clk]
set pclk_root [build_clock_tree pclk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock branch
# Each SRAM pin gets a buffer beside it, fed through repeaters from a buffer beside a
# hub that sits on the port net next to the root, so that it is clocked ahead of the
# flops by the SRAM offset (specification, SRAM clock schedule). The long wires start
# after the hub's own net, which stays short.
proc sram_buffer_place {pin} {
    global macro_halo
    set inst [$pin getInst]
    set pin_box [$pin getBBox]
    set box [$inst getBBox]
    set clearance [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set x [expr {[$box xMin] - $clearance}]
    } else {
        set x [expr {[$box xMax] + $clearance}]
    }
    return [list $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

proc build_sram_branch {root pins} {
    global sram_cell
    lassign [$root getLocation] x y
    set hub [add_clock_buffer sram_clock_hub $sram_cell $x [expr {$y + [ord::microns_to_dbu 3.0]}] {}]
    [$hub findITerm A] connect [[$root findITerm A] getNet]
    set hub_net [[$hub findITerm Y] getNet]
    set buffers {}
    foreach pin $pins {
        set role [lindex [split [[$pin getInst] getName] .] 0]
        lassign [sram_buffer_place $pin] buffer_x buffer_y
        set buffer [add_clock_buffer ${role}_clock $sram_cell $buffer_x $buffer_y [list $pin]]
        set first [add_repeaters ${role}_clock $sram_cell $x $y [$buffer findITerm A]]
        set start [add_clock_buffer ${role}_clock_0 $sram_cell $x [expr {$y + [ord::microns_to_dbu 6.0]}] [list $first]]
        [$start findITerm A] connect $hub_net
        lappend buffers $buffer
    }
    return $buffers
}

set sram_buffers [build_sram_branch $clk_root $sram_pins]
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

# M5 wire of the given length from a strong buffer, in ps at SS
proc branch_wire_ps {length} {
    return [expr {0.5 * 0.0193 * 0.1716 * $length * $length + 0.25 * 0.1716 * $length}]
}

proc distance_to_net {net x y} {
    set nearest 1e12
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        set nearest [expr {min($nearest, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    }
    return [ord::dbu_to_microns $nearest]
}

proc output_pin_name {inst} {
    set term [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    return "[$inst getName]/$term"
}

# Mean clk arrival at SS of the flops below a clock gate, and at its CLK pin.
proc gate_arrivals {gate} {
    set times {}
    foreach leaf [input_pins [[$gate findITerm GCLK] getNet]] {
        foreach pin [input_pins [[[$leaf getInst] findITerm Y] getNet]] {
            set arrival [clock_arrivals "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 0]
            if {[dict exists $arrival slow]} {
                lappend times [dict get $arrival slow]
            }
        }
    }
    return [list [dict get [clock_arrivals "[$gate getName]/CLK" 0] slow] [mean $times]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# hang each clock gate where its flops meet the mean
# A gate's own stage, from its CLK pin to its flops, takes about 25 ps for one small
# leaf and over 100 ps for a gate whose flops spread over the die, so at the taps the
# first come early and the second late. Each gate moves to the trunk, tap or group net
# whose arrival, with the wire to the gate and the gate's own stage, lands nearest the
# flops' mean. Only gates more than gate_move_ps off move, the farthest first, and
# each net takes at most gates_per_net of them, since on a trial without that bound
# the gates crowded onto the earliest nets and made them late. The gate and its flops
# stay as they are.
set gate_reach_um 60.0
set gate_move_ps 15.0
set gates_per_net 2
set candidates {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk1|tap|group)_} [$inst getName]]} {
        lappend candidates [list [[$inst findITerm Y] getNet] [dict get [clock_arrivals [output_pin_name $inst] 0] slow]]
    }
}
set flop_mean [mean_clock_arrival clk slow]
set stages {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [string match clk_* [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]]} {
        lassign [gate_arrivals $inst] gate_arrival flops_arrival
        dict set stages $inst [list [expr {$flops_arrival - $gate_arrival}] $flops_arrival]
    }
}
set moved 0
set added {}
foreach item [lsort -real -decreasing -index 0 [lmap {inst figures} $stages {
        list [expr {abs([lindex $figures 1] - $flop_mean)}] $inst {*}$figures}]] {
    lassign $item off inst gate_stage flops_arrival
    if {$off <= $gate_move_ps} {
        break
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [list $off {}]
    foreach candidate $candidates {
        lassign $candidate net arrival
        set distance [distance_to_net $net $x $y]
        set taken [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
        if {$distance <= $gate_reach_um && $taken < $gates_per_net} {
            set miss [expr {abs($arrival + [branch_wire_ps $distance] + $gate_stage - $flop_mean)}]
            if {$miss < [lindex $best 0] - 5.0} {
                set best [list $miss $net]
            }
        }
    }
    set net [lindex $best 1]
    if {$net ne ""} {
        [$inst findITerm CLK] connect $net
        dict incr added [$net getName]
        incr moved
    }
}
estimate_parasitics -placement
progress "$moved clock gates moved to another trunk, tap or group net"

# balance the leaves
# Each gate or group above the leaves is sized one step up when its flops are clocked
# late against the flops' mean at SS, and one step down when they are early. The
# leaves themselves keep their size: sizing a leaf changes the load of its parent and so
# the arrival of its siblings, and on trials the two levels chased each other.
set size_ladders {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
     BUFx12f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
     ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}
set balance_rounds 2
set balance_band_ps 10.0

proc resize_step {inst step} {
    global size_ladders db
    set name [[$inst getMaster] getName]
    foreach ladder $size_ladders {
        set index [lsearch -exact $ladder $name]
        if {$index >= 0} {
            set next [expr {max(0, min([llength $ladder] - 1, $index + $step))}]
            if {$next != $index} {
                $inst swapMaster [$db findMaster [lindex $ladder $next]]
                return 1
            }
        }
    }
    return 0
}

# The clk flops' arrivals at SS, all of them and as lists by the cell above their leaf.
proc leaf_arrivals {} {
    global block
    sta::worst_slack_cmd max
    set by_parent {}
    set all {}
    foreach inst [$block getInsts] {
        if {![string match clk_leaf* [$inst getName]]} {
            continue
        }
        set parent [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        foreach pin [input_pins [[$inst findITerm Y] getNet]] {
            set times [clock_arrivals "[[$pin getInst] getName]/[[$pin getMTerm] getName]" 0]
            if {[dict exists $times slow]} {
                dict lappend by_parent $parent [dict get $times slow]
                lappend all [dict get $times slow]
            }
        }
    }
    return [list $all $by_parent]
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
    lassign [leaf_arrivals] all by_parent
    set target [mean $all]
    set changed 0
    dict for {inst times} $by_parent {
        set off [expr {[mean $times] - $target}]
        if {abs($off) > $balance_band_ps} {
            incr changed [resize_step $inst [expr {$off > 0 ? 1 : -1}]]
        }
    }
    estimate_parasitics -placement
    progress [format "balance round %d: flops' mean %.1f ps, skew %.1f ps at SS, %d cells resized" \
        $round $target [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $changed]
}

# SRAM clock offsets
set flop_mean_ss [mean_clock_arrival clk slow]
set flop_mean_ff [mean_clock_arrival clk fast]
set sram_clock_report {}
foreach buffer $sram_buffers {
    set pin [lindex [input_pins [[$buffer findITerm Y] getNet]] 0]
    set name "[[$pin getInst] getName]/clk"
    set role [lindex [split $name .] 0]
    progress [format "%s clocked %.1f ps ahead of the flops' mean at SS, %.1f ps at FF" $role \
        [expr {$flop_mean_ss - [clock_arrival $name slow]}] [expr {$flop_mean_ff - [clock_arrival $name fast]}]]
    lappend sram_clock_report $role $name [[[$buffer findITerm Y] getNet] getName]
}

# repair margins after the tree
# Hold keeps 10 ps in hand, because hold inside a block reads 4 to 6 ps worse in flat
# timing at the SoC top than in the block alone.
set cts_setup_margin_ps 0
set cts_hold_margin_ps 10

# let hold repair use the kit's delay cells
# The resizer prunes its buffer list to a few strong cells, so it never sees the HB
# cells even when they are allowed. On a trial on this placement, with setup not yet
# repaired, it met hold with 1,686 BUFx2 cells; without the pruning it had placed
# 1,037 HB4xp67 cells when setup stopped it 4 ps short. Setup repair without the
# pruning crashed in setupMoveSequence, so the pruning is turned off for the stage's
# hold repair alone, which comes after its setup repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
rename repair_timing repair_timing_pruned
proc repair_timing {args} {
    if {"-hold" in $args} {
        set_opt_config -disable_buffer_pruning true
    }
    repair_timing_pruned {*}$args
}
