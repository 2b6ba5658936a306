# Hand-off views of one corner

# Each corner gets a session of its own. With several corners loaded, the fast view took
# the slow clock-to-output, which hides hold misses at the SoC top.
set corner $::env(CORNER)
set stage "views $corner"
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)
set views $out/views
file mkdir $views
set_thread_count $::env(THREADS)

proc progress {text} {
    puts "$::stage: $text"
    flush stdout
}

# read the layout and this corner's Liberty
progress "reading $out/6_final.odb"
read_db $out/6_final.odb
set libraries [dict create SS $lib_slow FF $lib_fast TT $lib_typical]
if {![dict exists $libraries $corner]} {
    error "no Liberty for corner $corner"
}
define_corners $corner
foreach lib [concat [dict get $libraries $corner] $macro_libs] {
    read_liberty $lib
}

# extract the wires
# The kit has one set of extraction rules, so every corner gets the same parasitics.
progress "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Read the constraints without the port drivers. write_timing_model would otherwise count
# the clock port's driver into every arc, and the SoC top would read hold about 25 ps
# better than flat timing does.
set source_file [open $out/6_final.sdc]
set constraints [read $source_file]
close $source_file
set model_sdc $views/${design}_${corner}_model.sdc
set model_file [open $model_sdc w]
puts $model_file [regsub -all -line {^set_driving_cell (?:.*\\\n)*.*$} $constraints ""]
close $model_file
read_sdc $model_sdc

# write the timing model
progress "writing the $corner timing model"
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.tmp

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    progress "abstract written"
}

# report the clock pin slew of this corner
set worst 0.0
foreach pin [all_registers -clock_pins] {
    foreach side {max min} {
        set worst [expr {max($worst, [get_property $pin slew_$side])}]
    }
}
set file [open $views/${design}_$corner.rpt w]
puts $file [format "clock_pin_slew_ps %.1f" $worst]
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
progress [format "worst clock pin slew %.1f ps" $worst]
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib
