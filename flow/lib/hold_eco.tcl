# Hold repair on the routed wires

set stage "route hold"
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/stage_figures.tcl

# the drivers of the nets that break a slew or capacitance limit
proc limit_violating_drivers {} {
    set drivers [dict create]
    foreach kind {slew capacitance} {
        sta::with_output_to_variable text [list report_check_types -max_$kind -violators]
        foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
            set load [sta::find_pin $pin]
            if {$load eq "NULL"} {
                error "no pin $pin, which the limit report names"
            }
            foreach driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] $cell
            }
        }
    }
    return [dict values $drivers]
}

# swap a cell for the next stronger one of its family and threshold flavour
proc upsize_driver {cell} {
    set name [get_full_name $cell]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> family drive suffix flavour]} {
        progress "$name ([$master getName]) has no drive strength in its name"
        return
    }
    set stronger {}
    foreach lib_cell [get_lib_cells */${family}*${flavour}] {
        set cell_name [get_name $lib_cell]
        if {[regexp "^${family}(\[0-9\]+)${suffix}${flavour}\$" $cell_name -> size] && $size > $drive} {
            lappend stronger [list $size $cell_name]
        }
    }
    if {[llength $stronger] == 0} {
        progress "$name ([$master getName]) has no stronger twin"
        return
    }
    set cell_name [lindex [lsort -integer -unique -index 0 $stronger] 0 1]
    replace_cell $cell $cell_name
    progress "$name resized from [$master getName] to $cell_name"
}

# Start from the routed database and the route stage's own extraction. Extracting here
# would drop the router's patches, and detailed routing then broke down on every net.
# The parasitics come before the constraints, since the port budgets count from the
# register nearest the mean arrival. Read the other way round, that register was chosen
# on bare wires, and scan-input hold read 8 ps better than sign-off's.
open_stage $out/5_route_detailed.odb
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_route_detailed.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc

# Note each cell's place and master, so that the nets of every new, moved or resized cell
# route again.
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# trim the clock tree where the design has a trim script
# The trim comes before hold is timed, so that the hold repair sees the trimmed tree.
set trim_script flow/$::env(DESIGN)/clock_trim.tcl
set trim [file exists $trim_script]
set trimmed 0
if {$trim} {
    source $trim_script
    global_route -start_incremental
    set trimmed [trim_clock_tree $out/5_route_clock_trim.rpt]
}

# time input hold from the shift mode's reference registers
# With scan_en at 1 every clock gate is open, so OpenSTA clocks only the ungated registers,
# and the shift constraints count the input budgets from the register nearest those
# registers' mean arrival, chosen at one corner a session. The flow's reference is one
# register for both corners and all registers, which arrives later, and from it a flop on
# the first scan_en buffer read +0.9 ps here and -2.4 ps in shift mode at SS. Each
# corner's shift reference is added as a further minimum input delay on the inputs of its
# clock, and hold takes the earliest.
set_case_analysis 1 [get_ports scan_en]
set shift_references {}
foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        set ranked {}
        dict for {pin corners} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $rising $name $corner]} {
                lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [get_full_name $pin] $pin]
            }
        }
        if {![llength $ranked]} {
            error "no register of $clock has a rising clock arrival at corner $corner"
        }
        lappend shift_references $clock [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }
}
unset_case_analysis [get_ports scan_en]

# Chain 15 and the APB ports run on pclk, every other input on clk, and scan_en on both.
set pclk_names [lmap port [get_ports {presetn apb_* scan_in[15]}] {get_full_name $port}]
set clk_inputs [get_ports scan_en]
set pclk_inputs [get_ports scan_en]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk scan_en}} {
        continue
    }
    if {$name in $pclk_names} {
        lappend pclk_inputs $port
    } else {
        lappend clk_inputs $port
    }
}
foreach {clock pin} $shift_references {
    set inputs [expr {$clock eq "clk" ? $clk_inputs : $pclk_inputs}]
    set_input_delay -clock $clock -reference_pin $pin -min 0 -add_delay $inputs
    progress "hold of [llength $inputs] inputs also timed from [get_full_name $pin] ($clock)"
}

set hold_ff [corner_slack fast min]
set hold_ss [corner_slack slow min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
progress [format "hold on the routed wires %.1f ps at FF, %.1f ps at SS" $hold_ff $hold_ss]
progress "$slew_misses slew and $capacitance_misses capacitance misses on the routed wires"

if {!$trim && $hold_ff >= 0 && $hold_ss >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
    write_db $out/5_route.odb.tmp
    progress "no hold miss, database written unchanged"
} else {
    # repair hold
    if {!$trim} {
        global_route -start_incremental
    }

    # upsize the drivers of nets over the slew or capacitance limit
    # The global routes had 15% in hand, but a 40-load net of the top path came out of
    # detailed routing 2% over the slew limit at SS. repair_design times such nets on
    # wire-load estimates here and leaves them as they are, so each driver is resized
    # on the extracted wires until its net passes.
    for {set round 1} {$round <= 3 && $slew_misses + $capacitance_misses > 0} {incr round} {
        foreach driver [limit_violating_drivers] {
            upsize_driver $driver
        }
        set slew_misses [sta::max_slew_violation_count]
        set capacitance_misses [sta::max_capacitance_violation_count]
        progress "round $round: $slew_misses slew and $capacitance_misses capacitance misses left"
    }
    repair_timing -hold -hold_margin 5
    detailed_placement
    check_placement -verbose

    # Remove the wires of every net on a new, moved or resized cell, so that only those
    # route again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $places $name] && [dict get $places $name] eq $place} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    progress "[dict size $touched] nets to route again"

    # route the changed nets
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $out/5_route_drc.rpt -verbose 1
    set file [open $out/5_route_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
    progress "$violations routing violations"
    write_db $out/5_route.odb.tmp
    progress "database written"

    # time with extracted wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/5_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/5_route.spef
    }
    set slew_misses [sta::max_slew_violation_count]
    set capacitance_misses [sta::max_capacitance_violation_count]
    progress "$slew_misses slew and $capacitance_misses capacitance misses after the repair"
    set figures [dict create drc_violations $violations rerouted_nets [dict size $touched] \
        slew_misses $slew_misses capacitance_misses $capacitance_misses]
    if {$trim} {
        dict set figures clock_cells_trimmed $trimmed
    }
    stage_figures 5_route $figures
}
