# deliberate test bug: every RVT cell of the final netlist is swapped for its SLVT twin
# expected failure: python3 scripts/slvt_share.py finds the SLVT share over 35%

set netlist build/mokolo_sgm/6_final.v
set file [open $netlist]
set text [read $file]
close $file

set text [string map {"_ASAP7_75t_R " "_ASAP7_75t_SL "} $text]

set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "RVT cells swapped for SLVT in $netlist"
