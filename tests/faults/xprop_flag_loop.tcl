# deliberate test bug: the LOW_CONFIDENCE flop at the queue head takes its own output, so dsp_data[7] never becomes known
# expected failure: python3 scripts/xprop_sim.py --data-outputs on the 1.1 synthesized netlist finds unknown result words

set netlist build/mokolo_sgm_1_1/1_synth.v
set file [open $netlist]
set text [read $file]
close $file

# feed the flop's QN back to its D
set pattern {(\\u_sum\.dsp_data\[7\]_reg\s+\(\s*\.CLK\([^)]+\),\s*\.D\()([^)]+)(\),\s*\.QN\()([^)]+)\)}
if {![regexp $pattern $text whole head data middle output]} {
    error "no u_sum.dsp_data\[7\]_reg with CLK, D and QN in $netlist"
}
set text [string map [list $whole "$head$output$middle$output)"] $text]

set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "dsp_data\[7\] flop now takes $output"
