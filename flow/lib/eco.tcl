# ECO procedures

# Nets whose pins change lose their wires and route again.
set touched [dict create]
set touched_now [dict create]
proc touch {net} {
    global touched touched_now
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
        dict set touched_now [$net getName] $net
    }
}

# Legalize the new cells alone, with every cell of the start held.
proc legalize_new_cells {} {
    global places
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Route the nets that this round touched, and only those.
proc route_touched {} {
    global touched_now out
    foreach net [dict values $touched_now] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    progress "[dict size $touched_now] nets to route"
    set touched_now [dict create]
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1
    set file [open $out/5_eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
    progress "$violations routing violations"
    return $violations
}

# Extract and time on the routed wires. The parasitics come before the constraints, since
# the port budgets count from the register nearest the mean arrival.
proc time_routed {spef} {
    global kit flow_sdc
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 1
        read_constraints $flow_sdc
    }
}

# Endpoints that a new cell or a touched net leads to, each with its worst slack under the
# margin. The report is read as text, since properties of a path end crashed the timer on
# this layout. An output counts when a touched net lies behind its port buffers.
proc eco_endpoint {name} {
    global new_insts touched
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        while {$net ne "NULL"} {
            if {[dict exists $touched [$net getName]]} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return 0
    }
    set pin [sta::sta_to_db_pin [sta::find_pin $name]]
    if {[$pin getInst] in $new_insts} {
        return 1
    }
    set net [$pin getNet]
    return [expr {$net ne "NULL" && [dict exists $touched [$net getName]]}]
}

proc eco_misses {scene side margin} {
    sta::with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$margin - 1e-6}] -format end]
    set misses {}
    foreach {line name slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {[eco_endpoint $name]} {
            lappend misses [list $name $slack]
        }
    }
    return $misses
}
