# Routing stage

set stage route
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/stage_figures.tcl

open_stage $out/4_cts.odb

# Estimate the wires before the constraints, since the port budgets count from the
# register nearest the mean arrival, and bare wires would choose another one.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc

# thresholds for detailed routing
# Setup came out 20 to 45 ps better after detailed routing than at global route on
# this kit, so a small miss at global route may go on. Hold must be met.
set route_setup_floor_ps -20.0
set route_hold_floor_ps 0.0

# repair margins on the global routes
# Extracted hold at FF came out up to 18 ps worse than on the global routes. A margin
# that covers all of it took over 9,000 endpoints into repair, so hold keeps 10 ps here
# and the few misses left on the routed wires are repaired afterwards (hold_eco.tcl).
set route_setup_margin_ps 0
set route_hold_margin_ps 10

# reserve capacity by layer
# M2 and M3 carry the pin access of the dense rows, so they keep the most in reserve.
# The upper layers pass the SRAM buses across the channel and the lanes.
foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.20 M5 0.15 M6 0.10 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_overflow {text} {
    return [figure {Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text "route overflow"]
}

# Stop with the database and the congestion report rather than route a design that
# can't close.
proc stop_before_detailed_route {reason} {
    global out
    write_db $out/5_route_global.odb
    error "no detailed routing: $reason; see $out/5_route_global.odb and $out/5_route_congestion.rpt"
}

# route globally
progress "global route"
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out/5_route_congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
progress "overflow $overflow"
if {$overflow > 0} {
    stop_before_detailed_route "global route overflows by $overflow"
}
estimate_parasitics -global_routing
stage_figures 5_route_global_before [dict create overflow $overflow]

# repair on the global routes
# Slew and capacitance keep 15% in hand, since a few long nets went over the FF slew
# limit on the extracted wires.
progress "repairing on the global routes"
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $route_hold_margin_ps
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $out/5_route_congestion_repaired.rpt
set overflow [route_overflow [utl::teeStringEnd]]
global_connect
estimate_parasitics -global_routing
set global [stage_figures 5_route_global [dict create overflow $overflow]]

# judge the global route
if {$overflow > 0} {
    stop_before_detailed_route "global route overflows by $overflow after repair"
}
if {[dict get $global setup_wns_ss_ps] < $route_setup_floor_ps} {
    stop_before_detailed_route "setup slack [dict get $global setup_wns_ss_ps] ps is under $route_setup_floor_ps ps"
}
foreach corner {ff ss} {
    if {[dict get $global hold_${corner}_ps] < $route_hold_floor_ps} {
        stop_before_detailed_route "hold slack [dict get $global hold_${corner}_ps] ps is under $route_hold_floor_ps ps"
    }
}

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair. The check
# runs for the record.
check_antennas -report_file $out/5_route_antennas.rpt

# route in detail
progress "detailed route on $::env(THREADS) threads"
detailed_route -output_drc $out/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set file [open $out/5_route_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
progress "$violations routing violations"

# Save before extraction, which drops the router's patches.
write_db $out/5_route_detailed.odb
progress "database written"

# time with extracted wires
# Extraction alone leaves the timer on the global-route estimate, so the SPEF is read
# back, once for each corner. Read once for both, it left hold at FF about 3 ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/5_route_detailed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_route_detailed.spef
}
stage_figures 5_route_detailed [dict create overflow $overflow drc_violations $violations]
