# deliberate test bug: the func timing model at FF is written from the slow corner's Liberty, so the fast view has slow delays
# expected failure: python3 scripts/model_check.py finds the func FF model off flat timing by more than its bound

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mokolo_sgm"}]
source flow/mokolo_sgm/setup.tcl

# read the layout with the slow Liberty
read_db $build/6_final.odb
define_corners FF
foreach lib [concat $lib_slow $macro_libs] {
    read_liberty $lib
}
read_spef $build/6_final.spef

# read the constraints as the flow does for the model
set input [open $build/views/${design}_func.sdc]
set constraints [regsub -all -line {^(?:set_driving_cell|set_load) (?:.*\\\n)*.*$} [read $input] ""]
close $input
set constraints [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints ""]
set output [open $build/fault_model.sdc w]
puts $output $constraints
close $output
read_sdc $build/fault_model.sdc
read_sdc $build/views_func_FF_transitions.sdc

# write the FF model and finish it with the flow's own margins
write_timing_model -library_name ${design}_func_FF -cell_name $design $build/fault_model.lib
exec python3 scripts/model_margins.py --header "Written by the model_wrong_corner fault." $build/fault_model.lib \
    $build/views_func_FF_margins.tsv $build/views/${design}_func_FF.lib $build/views/${design}_func_FF_early.lib
puts "func FF model rewritten from the slow Liberty"
