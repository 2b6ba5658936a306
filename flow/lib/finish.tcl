# Final stage

set stage final
source flow/lib/open.tcl
source flow/lib/checks.tcl

open_stage $out/5_route.odb

# fill every row
# Only plain fillers are used, since decap cells placed after routing can break the
# spacing to the wires already there. Each gap takes fillers of its neighbours' flavour.
progress "filling the rows"
set fillers {}
foreach vt $vt_suffixes {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# connect and check the supplies
global_connect
require "supply pins" [check_supply_pins]
require "power grid" [check_grid]
require "SRAM placement" [check_macros]

# save the layout
# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $out/6_final.odb.tmp
write_def $out/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out/6_final.v
progress "database, DEF and netlist written"

# stream the GDS
# The kit ships no layout for the fakeram SRAMs, so they stay empty cells, which sign-off
# takes as black boxes with their LEF pins.
set stream_arguments [list --def $out/6_final.def --top $design --technology $kit/KLayout/asap7.lyt \
    --black-box {fakeram7_.*} --out $out/6_final.gds]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend stream_arguments --lef $lef
}
foreach vt $vt_suffixes {
    lappend stream_arguments --gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(KLAYOUT_PYTHON) scripts/stream_gds.py {*}$stream_arguments >@ stdout 2>@ stderr

# write the functional constraints as timed on this layout
# Port budgets then name the register nearest the clock's mean arrival, so the file needs
# nothing beyond the netlist. The mean is taken on extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs func]
write_sdc -no_timestamp -digits 3 $out/6_final.sdc
progress "constraints written"
