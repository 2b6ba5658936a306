# ECO procedures

# Names in the netlists are Verilog's. The database escapes the brackets of a name that is
# not a bus bit.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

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

# worst hold slack at one endpoint over both corners
proc worst_hold {name} {
    set worst 1e30
    foreach scene {fast slow} {
        sta::with_output_to_variable text [list report_checks -scenes $scene -path_delay min \
            -to [sta::find_pin $name] -format end]
        foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
            set worst [expr {min($worst, $slack)}]
        }
    }
    if {$worst == 1e30} {
        error "no hold path ends at $name"
    }
    return $worst
}

# Chain hold buffers before each ECO endpoint that misses hold by less than the margin at
# FF or SS, until it meets the margin. Returns the number of buffers.
proc buffer_hold_misses {margin hold_cell limit} {
    global new_insts
    set block [ord::get_db_block]
    set endpoints [dict create]
    foreach scene {fast slow} {
        foreach miss [eco_misses $scene min $margin] {
            set name [lindex $miss 0]
            if {[$block findBTerm $name] eq "NULL"} {
                dict set endpoints $name [sta::find_pin $name]
            }
        }
    }
    set added 0
    dict for {name pin} $endpoints {
        set before [worst_hold $name]
        set last none
        for {set count 0} {[worst_hold $name] < $margin} {incr count} {
            if {$count == $limit} {
                error "$name still misses hold after $count buffers"
            }
            set db_pin [sta::sta_to_db_pin $pin]
            lassign [location [$db_pin getInst]] x y
            set buffer_name eco_hold[expr {$added + 1}]
            insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            # insert_buffer may number the name that it is given, so the buffer is found
            # as the new driver of the endpoint's net
            set buffer [[[$db_pin getNet] getFirstOutput] getInst]
            if {[[$buffer getMaster] getName] ne $hold_cell} {
                error "no hold buffer drives $name after insert_buffer"
            }
            lappend new_insts $buffer
            set last [$buffer getName]
            foreach buffer_pin [$buffer getITerms] {
                touch [$buffer_pin getNet]
            }
            incr added
        }
        progress [format "%d hold buffers before %s, the last %s; hold %.1f ps before, %.1f ps after on estimates" \
            $count $name $last $before [worst_hold $name]]
    }
    return $added
}
