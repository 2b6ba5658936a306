# Hold repair on the routed wires

set stage "route hold"
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/stage_figures.tcl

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
set hold_ff [corner_slack fast min]
set hold_ss [corner_slack slow min]
progress [format "hold on the routed wires %.1f ps at FF, %.1f ps at SS" $hold_ff $hold_ss]

if {$hold_ff >= 0 && $hold_ss >= 0} {
    write_db $out/5_route.odb.tmp
    progress "no hold miss, database written unchanged"
} else {
    # repair hold and note the cells that moved
    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 5
    detailed_placement
    check_placement -verbose

    # Remove the wires of every net on a new or moved cell, so that only those route again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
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
    stage_figures 5_route [dict create drc_violations $violations rerouted_nets [dict size $touched]]
}
