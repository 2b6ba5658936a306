# deliberate test bug: the apb_pready flop takes its own output, so no reset ever reaches it
# expected failure: python3 scripts/xprop_sim.py finds apb_pready unknown after reset

set netlist build/mokolo_sgm/1_synth.v
set file [open $netlist]
set text [read $file]
close $file

# feed the flop's QN back to its D
set pattern {(\\u_regs\.apb_pready_reg\s+\(\s*\.CLK\([^)]+\),\s*\.D\()([^)]+)(\),\s*\.QN\()([^)]+)\)}
if {![regexp $pattern $text whole head data middle output]} {
    error "no u_regs.apb_pready_reg with CLK, D and QN in $netlist"
}
set text [string map [list $whole "$head$output$middle$output)"] $text]

set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "apb_pready flop now takes $output"
