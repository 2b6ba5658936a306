# deliberate test bug: the 1.1 functional constraints bound every path from the sequencer's lookup index to 300 ps
# expected failure: python3 scripts/rf_report.py on the 1.1 build, which reads the patched constraints, finds a negative lookup read slack while the window read still meets

set sdc build/mokolo_sgm_1_1/src/constraints/mokolo_sgm.func.sdc
if {![file isfile $sdc]} {
    error "no $sdc"
}

set file [open $sdc a]
puts $file "set_max_delay 300 -from \[get_cells {u_sequencer.lookup_index*_reg}\]"
close $file
puts "paths from the lookup index bound to 300 ps in $sdc"
