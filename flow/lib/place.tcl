# Placement stage

set stage place
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

open_stage $out/2_floorplan.odb
read_constraints $flow_sdc

# place globally
progress "global placement"
global_placement -timing_driven -density $place_density
write_db $out/3_place_global.odb

# The legalizer takes the partial blockages at the SRAM pin faces as hard, so release
# them now that the placer has left room there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# stitch the chains
estimate_parasitics -placement
set lengths [stitch_scan_chains $scan_chain_clocks $sync_first_stage $out/scan_chains.tsv]
progress "[llength $lengths] scan chains of [join $lengths {, }] flops"

# The chains changed the netlist under the estimate, so estimate again before buffering.
estimate_parasitics -placement
buffer_ports
global_connect
estimate_parasitics -placement
progress "repairing slew, capacitance and fanout"
repair_design
global_connect
estimate_parasitics -placement
progress "repairing setup at the slow corner"
repair_timing -setup -setup_margin $setup_margin_ps
global_connect

# legalize
progress "detailed placement"
detailed_placement
check_placement -verbose

# route globally for the congestion picture
progress "global route"
set_global_routing_layer_adjustment $signal_layers 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out/3_place_congestion.rpt
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# report and check
place_reports $route_log
require "unconstrained endpoints" [check_unconstrained]
require "SRAM placement" [check_macros]
require "supply pins" [check_supply_pins]
require "power grid" [check_grid]

# save
write_db $out/3_place.odb.tmp
write_def $out/3_place.def
progress "database written"
