# Mokolo-SGM release 1.2 clock trim

# spread goal at SS
# The tree is balanced on placement estimates, and on the extracted wires the flops
# spread wider (61.2 ps in run rebuild_sequencer against the 60 ps target). The hold
# stage trims it on the route stage's extraction, before hold repair. The goal keeps
# 8 ps in hand for the reroute of the resized cells' nets and the hold repair.
set trim_goal_ps 52.0
set trim_steps_max 16

# sizes that a trimmed cell may take, smallest first
set trim_ladders {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
     BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
     ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

# The clk flops' clock pins: every sink below the clk port through buffers, inverters and
# clock gates that is not an SRAM, as a list of {pin driver} in odb objects. A flop on the
# port's own net has no driving cell, and its driver is empty.
proc trim_clock_sinks {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    if {$port eq "NULL"} {
        error "no clk port"
    }
    set sinks {}
    set nets [list [$port getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            if {[$master isBlock]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $cell]} {
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK"} {
                set driver [$net getFirstOutput]
                lappend sinks [list $pin [expr {$driver eq "NULL" ? "" : [$driver getInst]}]]
            } else {
                error "clk reaches [$inst getName]/[[$pin getMTerm] getName] ($cell), which is no clock cell or sink"
            }
        }
    }
    return $sinks
}

proc trim_pin_name {pin} {
    return "[string map {\\ ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
}

# The flops' clk arrivals at SS, as sign-off's mean of the early and late rising edges
# counts them: a list of {arrival pin driver}, sorted by arrival.
proc trim_arrivals {sinks} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach sink $sinks {
        lassign $sink pin driver
        set vertex [lindex [[sta::find_pin [trim_pin_name $pin]] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $times clk slow]} {
            error "no clk arrival at SS at [trim_pin_name $pin]"
        }
        lappend arrivals [list [expr {[dict get $times clk slow] * 1e12}] $pin $driver]
    }
    return [lsort -real -index 0 $arrivals]
}

proc trim_spread {arrivals} {
    return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
}

proc trim_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# the next size of a cell on the ladder, or "" at its end or off the ladder
proc trim_next_size {inst step} {
    global trim_ladders
    if {$inst eq ""} {
        return ""
    }
    foreach ladder $trim_ladders {
        set index [lsearch -exact $ladder [[$inst getMaster] getName]]
        if {$index < 0} {
            continue
        }
        set next [expr {$index + $step}]
        if {$next < 0 || $next >= [llength $ladder]} {
            return ""
        }
        return [lindex $ladder $next]
    }
    return ""
}

# the cell that drives a clock cell's input, or empty at the port
proc trim_parent {inst} {
    if {$inst eq ""} {
        return ""
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set driver [[$input getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc trim_resize {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Trim the tree and return the number of cells resized, with a report in the file given.
# Each step tries every cell on the path from the port to the latest flop one size up, and
# every cell on the path to the earliest one size down, and keeps the resize that narrows
# the spread most. A resize that adds a slew or capacitance miss is refused. The latest
# flop's own driver is often no help: on the 1.2 tree a gate hung 100 um from its group
# buffer was late through that wire, which only a stronger group buffer shortened.
proc trim_clock_tree {report} {
    global trim_goal_ps trim_steps_max
    set sinks [trim_clock_sinks]
    set arrivals [trim_arrivals $sinks]
    set misses [trim_misses]
    set first [trim_spread $arrivals]
    set lines [list [format "clk flops: %d; spread at SS on the routed wires %.1f ps (%s %.1f, %s %.1f); goal %.1f ps" \
        [llength $arrivals] $first [trim_pin_name [lindex $arrivals 0 1]] [lindex $arrivals 0 0] \
        [trim_pin_name [lindex $arrivals end 1]] [lindex $arrivals end 0] $trim_goal_ps]]
    progress [lindex $lines 0]
    set resized [dict create]
    for {set step 1} {$step <= $trim_steps_max && [trim_spread $arrivals] > $trim_goal_ps} {incr step} {
        set spread [trim_spread $arrivals]
        set best {}
        set candidates {}
        foreach {end direction} {end 1 0 -1} {
            for {set inst [lindex $arrivals $end 2]} {$inst ne ""} {set inst [trim_parent $inst]} {
                lappend candidates $inst $direction
            }
        }
        foreach {inst direction} $candidates {
            set size [trim_next_size $inst $direction]
            if {$size eq ""} {
                continue
            }
            set was [[$inst getMaster] getName]
            trim_resize $inst $size
            set tried [trim_arrivals $sinks]
            set tried_misses [trim_misses]
            trim_resize $inst $was
            if {$tried_misses <= $misses && [trim_spread $tried] < $spread - 0.05 \
                    && ($best eq "" || [trim_spread $tried] < [lindex $best 0])} {
                set best [list [trim_spread $tried] $inst $was $size]
            }
        }
        if {$best eq ""} {
            lappend lines [format "step %d: no resize on the paths to the extreme flops narrows %.1f ps" \
                $step $spread]
            progress [lindex $lines end]
            break
        }
        lassign $best narrowed inst was size
        trim_resize $inst $size
        dict set resized [$inst getName] 1
        set arrivals [trim_arrivals $sinks]
        lappend lines [format "step %d: %s %s -> %s, spread %.1f -> %.1f ps (%s %.1f, %s %.1f)" $step \
            [$inst getName] $was $size $spread [trim_spread $arrivals] \
            [trim_pin_name [lindex $arrivals 0 1]] [lindex $arrivals 0 0] \
            [trim_pin_name [lindex $arrivals end 1]] [lindex $arrivals end 0]]
        progress [lindex $lines end]
    }
    lappend lines [format "spread %.1f -> %.1f ps at SS with %d cells resized" $first [trim_spread $arrivals] \
        [dict size $resized]]
    progress [lindex $lines end]
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    return [dict size $resized]
}
