# Constraint and layout checks of the placed block in one mode

set mode $::env(MODE)
set stage "check $mode"
source flow/lib/open.tcl
source flow/lib/checks.tcl

open_stage $out/3_place.odb
read_constraints [dict get $mode_sdcs $mode]
progress "constraints of $mode: every name matched"

# OpenSTA passes no clock through a clock gate whose SE is held at 1, so in shift mode
# every gated register, and each chain behind one, would be left unclocked. Hold SE at 1
# on the scan flops alone and let scan_en reach the gates as data, which they pass.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_input_delay -clock clk 0 [get_ports scan_en]
}

# check
require "unconstrained endpoints in $mode" [check_unconstrained]
require "SRAM placement" [check_macros]
require "supply pins" [check_supply_pins]
require "power grid" [check_grid]
