# deliberate test bug: the func timing model at SS is written with the SDC's driving cells on its inputs, so the SoC top counts every port driver twice
# expected failure: python3 scripts/model_check.py finds the func SS model off flat timing by more than its bound

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mokolo_sgm"}]
source flow/mokolo_sgm/setup.tcl

# read the layout at the slow corner
read_db $build/6_final.odb
define_corners SS
foreach lib [concat $lib_slow $macro_libs] {
    read_liberty $lib
}
read_spef $build/6_final.spef

# keep the driving cells, drop the loads and reference registers as the flow does
set input [open $build/views/${design}_func.sdc]
set constraints [regsub -all -line {^set_load (?:.*\\\n)*.*$} [read $input] ""]
close $input
set constraints [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints ""]
set output [open $build/fault_model.sdc w]
puts $output $constraints
close $output
read_sdc $build/fault_model.sdc

# write the model and finish it with the flow's own margins
write_timing_model -library_name ${design}_func_SS -cell_name $design $build/fault_model.lib
exec python3 scripts/model_margins.py --header "Written by the model_drivers_twice fault." $build/fault_model.lib \
    $build/views_func_SS_margins.tsv $build/views/${design}_func_SS.lib $build/views/${design}_func_SS_early.lib
puts "func SS model rewritten with the port drivers in its arcs"
