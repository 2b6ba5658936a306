# Scan chain order along the clock tree

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc read_scan_chains {order_file} {
    set chains {}
    set file [open $order_file r]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position clock name
        dict lappend chains $chain [list $clock $name]
    }
    close $file
    return $chains
}

# Find the clock gate above a clock net, through the tree's buffers and inverters, or
# the root of the tree.
proc clock_gate_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc centre {units} {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / [llength $units]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 2}]] / [llength $units]}]
    return [list $x $y]
}

# Order each chain again once the clock tree is built, so that neighbours in a chain
# share a leaf net of the tree, or failing that a clock gate. The flops are grouped by
# the gate above their clock pin and then by the leaf net at it. The gates are visited
# as a U, like the flops of the first stitch, and the leaves and flops of each gate in
# the direction of travel. Every chain keeps its flops, clock and ports, and a
# synchronizer's first stage keeps its second stage right behind it.
# The first and last flops stay at the ends, so the scan ports keep their registers,
# which the tree stage has already brought near the mean clock arrival.
proc reorder_scan_chains {first_stage_pattern in_file out_file} {
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set instances [string map {\\ {}} [$inst getName]] $inst
        }
    }

    set file [open $out_file w]
    puts $file "chain\tposition\tclock\tinstance"
    set freed {}
    set figures {}
    dict for {chain rows} [read_scan_chains $in_file] {
        set clock [lindex $rows 0 0]
        set old_order [lmap row $rows {dict get $instances [lindex $row 1]}]
        set head [[[lindex $old_order 0] findITerm SI] getNet]

        # free the scan inputs
        foreach inst $old_order {
            set pin [$inst findITerm SI]
            lappend freed [[$pin getNet] getName]
            $pin disconnect
        }

        # group the flops by clock gate and leaf net
        set units {}
        for {set index 0} {$index < [llength $old_order]} {incr index} {
            set inst [lindex $old_order $index]
            set unit [list $inst]
            if {[string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} {
                incr index
                lappend unit [lindex $old_order $index]
            }
            lappend units $unit
        }
        set gates {}
        foreach unit [lrange $units 1 end-1] {
            set inst [lindex $unit 0]
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend gates [clock_gate_of $leaf] [list $unit {*}[location $inst] $leaf]
        }
        set centres [lmap {gate members} $gates {list $gate {*}[centre $members]}]
        set centres [u_order $centres]
        set half [expr {[llength $centres] / 2}]

        # visit the gates as a U and each gate's leaves and flops in the direction of travel
        set order [lindex $units 0]
        set position 0
        set leaf_count 0
        foreach centre $centres {
            set direction [expr {$position < $half ? "-increasing" : "-decreasing"}]
            set leaves {}
            foreach unit [dict get $gates [lindex $centre 0]] {
                dict lappend leaves [lindex $unit 3] $unit
            }
            set leaf_centres [lmap {leaf members} $leaves {list $leaf {*}[centre $members]}]
            foreach leaf_centre [lsort -integer $direction -index 2 $leaf_centres] {
                foreach unit [lsort -integer $direction -index 2 [dict get $leaves [lindex $leaf_centre 0]]] {
                    lappend order {*}[lindex $unit 0]
                }
            }
            incr leaf_count [dict size $leaves]
            incr position
        }
        lappend order {*}[lindex $units end]
        if {[llength $order] != [llength $old_order]} {
            error "chain $chain lost flops in reordering"
        }

        # connect the chain
        set net $head
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        set position 0
        foreach inst $order {
            puts $file "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
            incr position
        }
        dict set figures $chain [list [llength $centres] $leaf_count]
    }
    close $file

    # delete the buffers and inverters left driving nothing
    foreach name [lsort -unique $freed] {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver [$net getFirstOutput]
            if {[llength [$net getITerms]] != 1 || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
                break
            }
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        }
    }
    return $figures
}
