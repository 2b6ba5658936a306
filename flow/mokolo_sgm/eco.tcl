# Release 1.1 functional ECO

set stage eco
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/stage_figures.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl
source flow/lib/eco.tcl

set start $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set chain_file $::env(ECO_CHAINS)

open_stage $start
set db [ord::get_db]
set block [ord::get_db_block]

# Start incremental routing before the first edit, so that every net the ECO makes or
# changes is routed again and no other.
global_route -start_incremental

# take out the fill
# The fill goes back in the final stage. Sign-off's frozen check counts no filler.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
progress "$fillers fillers taken out"

# note where every cell of the start stands
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
progress "[dict size $places] cells in $start"

# read the patch
set cells {}
set registers {}
set clocks [dict create]
set drives {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {lappend cells [lrange $fields 1 end]}
        register {lappend registers [lrange $fields 1 end]}
        clock {dict set clocks [lindex $fields 1] [lrange $fields 2 end]}
        drive {lappend drives [lrange $fields 1 end]}
        default {error "$patch_file: unknown line $line"}
    }
}
close $file
progress "patch: [llength $cells] cells, [llength $registers] registers, [llength $drives] endpoints driven anew"

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

# A new input port load hangs behind a buffer of its own beside the pin, as the flow
# buffered every used input. The buffer's net must not take the buffer's own name, since
# the parasitics reader then takes the net's nodes for pins of the buffer.
proc port_input_net {port_name} {
    global block db new_insts
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "no port $port_name"
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            return [[$load findITerm Y] getNet]
        }
    }
    if {[llength $loads] > 0} {
        error "port $port_name has [llength $loads] loads and no input buffer"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] [db_name eco_input_$port_name]]
    set output [odb::dbNet_create $block [db_name eco_input_${port_name}_net]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    touch $net
    lappend new_insts $buffer
    progress "input buffer for $port_name"
    return $output
}

proc reference_net {reference} {
    global block
    lassign [split $reference :] kind name
    switch $kind {
        net {return [eco_net $name]}
        port {return [port_input_net $name]}
        pin {
            set slash [string last / $name]
            set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "$reference has no net"
            }
            return $net
        }
    }
    error "unknown reference $reference"
}

proc connect_pins {inst connections} {
    foreach connection $connections {
        set equal [string first = $connection]
        set pin [$inst findITerm [string range $connection 0 [expr {$equal - 1}]]]
        set net [reference_net [string range $connection [expr {$equal + 1}] end]]
        $pin connect $net
        touch $net
    }
}

# add the registers as scan flops
set new_insts {}
foreach register $registers {
    set connections [lassign $register name master]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} {
        error "register $name is a $master, which has no scan twin here"
    }
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_pairs $plain]$flavour] [db_name $name]]
    if {$scan eq "NULL"} {
        error "register $name exists already"
    }
    lappend new_insts $scan
}

# add the logic
foreach cell $cells {
    set connections [lassign $cell name master]
    if {[$db findMaster $master] eq "NULL"} {
        error "no master $master for $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    lappend new_insts $inst
}

# connect both
foreach register $registers {
    set connections [lassign $register name master]
    connect_pins [find_inst $name] $connections
}
foreach cell $cells {
    set connections [lassign $cell name master]
    connect_pins [find_inst $name] $connections
}

# drive the changed endpoints
# A changed register takes its new D net. A changed output keeps its port buffers, and the
# buffer nearest the old logic takes the new net.
foreach drive $drives {
    lassign $drive target reference
    set net [reference_net $reference]
    lassign [split $target :] kind name
    if {$kind eq "pin"} {
        set slash [string last / $name]
        set pin [[find_inst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    } else {
        set pin NULL
        set port_net [[$block findBTerm $name] getNet]
        while {1} {
            set driver [$port_net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set pin [[$driver getInst] findITerm A]
            set port_net [$pin getNet]
        }
        if {$pin eq "NULL"} {
            error "port $name has no buffer to take the new net"
        }
    }
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
}

# hang each new register on a sibling's clock leaf, scan enable and chain
# The patch names the registers that share the new one's clock net in the resynthesized
# netlist, so the sibling's leaf sits below the same clock gate.
set chains [read_scan_chains $chain_file]
set chain_of [dict create]
dict for {chain rows} $chains {
    foreach row $rows {
        dict set chain_of [lindex $row 1] $chain
    }
}

proc distance {first second} {
    lassign [location $first] x1 y1
    lassign [location $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# place the new cells where their connections lie, registers by their siblings
proc connected_places {inst} {
    set points {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                lappend points [location $other_inst]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set unplaced $new_insts
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set points [connected_places $inst]
        set name [$inst getName]
        if {[dict exists $clocks $name]} {
            foreach sibling [split [lindex [dict get $clocks $name] 2] ,] {
                lappend points [location [find_inst $sibling]]
            }
        }
        if {[llength $points] == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "[llength $waiting] new cells connect to nothing placed"
    }
    set unplaced $waiting
}

legalize_new_cells
progress "[llength $new_insts] new cells placed"

# hang the new registers on the clock and stitch them into the chains
# A new register takes the clock leaf and scan enable of its nearest sibling, so that it
# sits behind the same clock gate. In the chain it goes beside the nearest sibling on a
# chain with room. Where every chain of its siblings is full, it goes beside the nearest
# flop of its own clock on a chain with room, so that no chain mixes clocks.
set chain_limit $scan_max_flops
foreach register $registers {
    set name [lindex $register 0]
    set flop [find_inst $name]
    lassign [dict get $clocks $name] clock gate siblings
    set nearest {}
    set choices {}
    foreach sibling [split $siblings ,] {
        set distance [distance $flop [find_inst $sibling]]
        lappend nearest [list $sibling $distance]
        if {[llength [dict get $chains [dict get $chain_of $sibling]]] < $chain_limit} {
            lappend choices [list $sibling $distance]
        }
    }
    set leaf_inst [find_inst [lindex [lsort -integer -index 1 $nearest] 0 0]]
    [$flop findITerm CLK] connect [[$leaf_inst findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$leaf_inst findITerm SE] getNet]
    touch [[$leaf_inst findITerm CLK] getNet]
    touch [[$leaf_inst findITerm SE] getNet]

    if {[llength $choices] == 0} {
        dict for {chain rows} $chains {
            if {[llength $rows] >= $chain_limit || [lindex $rows 0 0] ne $clock} {
                continue
            }
            foreach row $rows {
                set other [find_inst [lindex $row 1]]
                if {[$other getPlacementStatus] ne "NONE"} {
                    lappend choices [list [lindex $row 1] [distance $flop $other]]
                }
            }
        }
        progress "every chain of the siblings of $name is full"
    }
    if {[llength $choices] == 0} {
        error "no $clock chain has room for $name"
    }
    set sibling [lindex [lsort -integer -index 1 $choices] 0 0]
    set sibling_inst [find_inst $sibling]
    set chain [dict get $chain_of $sibling]
    set rows [dict get $chains $chain]
    set position [lsearch -exact -index 1 $rows $sibling]

    # The last flop of a chain drives its scan output, so a new flop goes ahead of it.
    if {$position == [llength $rows] - 1} {
        set follower $sibling_inst
        set rows [linsert $rows $position [list $clock $name]]
    } else {
        set follower [find_inst [lindex $rows [expr {$position + 1}] 1]]
        set rows [linsert $rows [expr {$position + 1}] [list $clock $name]]
    }
    set scan_net [[$follower findITerm SI] getNet]
    [$flop findITerm SI] connect $scan_net
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect [[$flop findITerm QN] getNet]
    touch $scan_net
    touch [[$flop findITerm QN] getNet]
    dict set chains $chain $rows
    dict set chain_of $name $chain
    progress "$name on the clock leaf of [$leaf_inst getName], on chain $chain beside $sibling"
}

# write the chain order
set file [open $out/scan_chains.tsv w]
puts $file "chain\tposition\tclock\tinstance"
dict for {chain rows} $chains {
    set position 0
    foreach row $rows {
        puts $file "$chain\t$position\t[lindex $row 0]\t[lindex $row 1]"
        incr position
    }
    progress "chain $chain: [llength $rows] flops"
    if {[llength $rows] > $chain_limit} {
        error "chain $chain has [llength $rows] flops, over $chain_limit"
    }
}
close $file

# repair the ECO's paths before the route
# One route is all that the routed start takes (runs/eco_1_1.rst), so setup and hold are
# repaired here, on placement estimates for every net: the new nets have no wires yet, and
# the estimate gives them their length. On the flag path into u_sum.queue_entry[2][16] the
# estimate read -19.7 ps where the routed wires of the same placement gave -21.2 ps, and on
# the scan input of u_regs.cfg_conf_min[7] it read -55.5 ps of hold for -45.9 ps routed.
# Setup is repaired to a margin of 10 ps, on the new cells alone, by threshold swaps and
# sizing, with every start cell and untouched net held. An ECO endpoint that misses hold
# by less than 5 ps at FF or SS gets hold buffers until it meets the margin.
set setup_margin_ps 10.0
set hold_margin_ps 5.0
set hold_chain_limit 12

# The hold cell is the kit's delay buffer HB4xp67, about 35 ps at FF against 13 ps of
# BUFx2, so that a hold miss takes fewer cells and nets. With five BUFx2 before the scan
# input of u_regs.cfg_conf_min[7], sign-off counted 401 nets rerouted against the ECO's
# estimate of 400. The flow's don't-use list keeps the weak xp cells out of synthesis
# and repair; the ECO names this one for hold alone.
set hold_cell HB4xp67_ASAP7_75t_R

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc

# give the new loads of a start net near its slew limit a buffer of their own
# The start net then keeps the load that the 1.0 repair sized its driver for, plus the
# buffer. On the first ECO the reset net behind the presetn input buffer, which took 14
# new loads beside its 44, read 320.8 ps at SS on the routed wires, over the 320 ps
# max_transition of every standard-cell pin in the kit's SS Liberty, and 275.6 ps on
# placement estimates; so a start net whose estimated slew passes 80% of the limit splits.
# Clock nets are the tree's and are left alone.
set slew_limit_ps 320.0
set split_cell BUFx4_ASAP7_75t_R
set split_count 0
proc sta_pin {iterm} {
    return [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
foreach net [dict values $touched] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [$driver getInst] in $new_insts} {
        continue
    }
    set new_loads {}
    set old_loads 0
    set slew 0.0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        if {[$pin getInst] in $new_insts} {
            lappend new_loads $pin
        } else {
            incr old_loads
        }
        set slew [expr {max($slew, [get_property [sta_pin $pin] slew_max])}]
    }
    if {[llength $new_loads] == 0 || $old_loads == 0 || $slew <= 0.8 * $slew_limit_ps} {
        continue
    }
    set points [lmap pin $new_loads {location [$pin getInst]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    incr split_count
    insert_buffer -buffer_cell $split_cell -net [get_nets -of_objects [sta_pin [lindex $new_loads 0]]] \
        -load_pins [lmap pin $new_loads {sta_pin $pin}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_split$split_count -net_name eco_split${split_count}_net
    set buffer [[[[lindex $new_loads 0] getNet] getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne $split_cell} {
        error "no buffer drives the new loads of [$net getName] after insert_buffer"
    }
    lappend new_insts $buffer
    foreach pin [$buffer getITerms] {
        touch [$pin getNet]
    }
    progress [format "%s: %d new loads beside %d behind %s, slew %.1f ps on estimates" \
        [$net getName] [llength $new_loads] $old_loads [$buffer getName] $slew]
}

set masters [dict create]
foreach inst $new_insts {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set setup_misses [eco_misses slow max $setup_margin_ps]
foreach miss $setup_misses {
    progress "placed: setup [lindex $miss 1] ps at [lindex $miss 0]"
}
if {[llength $setup_misses]} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells [lmap inst $new_insts {$inst getName}]]
    unset_dont_touch [get_nets [dict keys $touched]]
    repair_timing -setup -setup_margin $setup_margin_ps -skip_buffering -skip_pin_swap -skip_gate_cloning \
        -skip_size_down
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}
set changed 0
foreach inst $new_insts {
    set old [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] ne $old} {
        progress "[$inst getName] from $old to [[$inst getMaster] getName]"
        incr changed
    }
}
foreach miss [eco_misses slow max $setup_margin_ps] {
    progress "placed, after repair: setup [lindex $miss 1] ps at [lindex $miss 0]"
}
unset_dont_use [get_lib_cells */$hold_cell]
set hold_buffers [buffer_hold_misses $hold_margin_ps $hold_cell $hold_chain_limit]
set_dont_use [get_lib_cells */$hold_cell]
legalize_new_cells
progress [format "placed: %d new cells changed, %d hold buffers; setup %.1f ps at SS, hold %.1f ps at FF on estimates" \
    $changed $hold_buffers [corner_slack slow max] [corner_slack fast min]]
write_db $out/5_eco_placed.odb
progress "placed database written"

# route the ECO
# The database is written ahead of extraction, which drops the router's patches.
set violations [route_touched]
write_db $out/5_eco_routed.odb
progress "routed database written"
time_routed $out/5_eco_routed.spef

# list the new cells and the touched nets for the repair stage
set file [open $out/5_eco_cells.txt w]
foreach inst $new_insts {
    puts $file [$inst getName]
}
close $file
set file [open $out/5_eco_nets.txt w]
foreach name [dict keys $touched] {
    puts $file $name
}
close $file
stage_figures 5_eco_routed [dict create drc_violations $violations cells_added [llength $new_insts] \
    touched_nets [dict size $touched] placed_cells_changed $changed hold_buffers $hold_buffers \
    split_buffers $split_count]
