# Floorplan stage

set stage floorplan
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/ir.tcl

# read the netlist
progress "reading $out/1_synth.v"
read_verilog $out/1_synth.v
link_design $design
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# swap in the scan flops
progress "[swap_scan_flops scan_en] flops swapped for scan flops"
progress "[connect_gate_enables scan_en] clock gates moved to scan_en"
read_constraints $flow_sdc

# outline, SRAMs, pins, rows and taps
source flow/$design/floorplan.tcl
require "SRAM placement" [check_macros]

# power grid
source flow/$design/power.tcl
require "supply pins" [check_supply_pins]
require "power grid" [check_grid -floorplanning]

# drop at the floorplan, SRAMs only
analyze_drop $feed_points $macro_power_w $supply_voltage $ir_limit_pct $out/2_floorplan_ir.rpt

# save
save_image -web -resolution 0.2 $out/2_floorplan.png
write_db $out/2_floorplan.odb.tmp
progress "database written"
