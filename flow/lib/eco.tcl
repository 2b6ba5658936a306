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

# the paths that start or end at a new cell or end on a touched net
proc eco_path {path_end} {
    global new_insts touched
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    foreach pin [list $endpoint $startpoint] {
        if {[get_property $pin is_port]} {
            continue
        }
        if {[sta::sta_to_db_inst [$pin instance]] in $new_insts} {
            return 1
        }
    }
    if {![get_property $endpoint is_port]} {
        set net [[sta::sta_to_db_pin $endpoint] getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
            return 1
        }
    }
    return 0
}

proc eco_misses {scene side margin} {
    set misses {}
    foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin - 1e-6}]] {
        if {[eco_path $path_end]} {
            lappend misses $path_end
        }
    }
    return $misses
}
