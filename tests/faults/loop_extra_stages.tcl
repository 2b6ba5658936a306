# deliberate test bug: three extra register stages ahead of the left path's gradient state
# expected failure: python3 scripts/loop_depth.py reports a horizontal loop of 10 register stages

set netlist build/mokolo_sgm/1_synth.v
set file [open $netlist]
set text [read $file]
close $file

# move the D net of every gradient flop behind three new flops on the same clock
set pattern {(DFFHQNx\d_ASAP7_75t_\w+) (\\u_path_left\.u_min\.g_left_state\.state_gradient\S+)\s+\(\s*\.CLK\(([^)]+)\),\s*\.D\(([^)]+)\)}
set added {}
set count 0
set result ""
set start 0
while {[regexp -start $start -indices $pattern $text whole cell name clock data]} {
    set cell_name [string range $text {*}$cell]
    set clock_net [string range $text {*}$clock]
    set data_net [string range $text {*}$data]
    set previous $data_net
    for {set stage 0} {$stage < 3} {incr stage} {
        set net "\\fault_stage_${count}_$stage "
        append added "  $cell_name \\fault_flop_${count}_$stage  (.CLK($clock_net), .D($previous), .QN($net));\n"
        set previous $net
    }
    append result [string range $text $start [expr {[lindex $data 0] - 1}]] $previous
    set start [expr {[lindex $data 1] + 1}]
    incr count
}
if {$count == 0} {
    error "no gradient flop found in $netlist"
}
append result [string range $text $start end]
set text [string map [list "\nendmodule" "\n$added\nendmodule"] $result]

set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "moved $count gradient flops behind three extra stages"
