# deliberate test bug: the 1.1 functional constraints run clk at 700 ps in place of 941 ps
# expected failure: python3 scripts/rf_report.py on the 1.1 build, which reads the patched constraints, finds a negative read-path slack

set sdc build/mokolo_sgm_1_1/src/constraints/mokolo_sgm.func.sdc
set file [open $sdc]
set text [read $file]
close $file

set clock "create_clock -name clk -period 941 "
if {[string first $clock $text] < 0} {
    error "no 941 ps clk in $sdc"
}
set text [string map [list $clock "create_clock -name clk -period 700 "] $text]

set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "clk period cut to 700 ps in $sdc"
