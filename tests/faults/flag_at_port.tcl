# deliberate test bug: dsp_data[7] compares the queue head's confidence with the core's current CONF_MIN
# expected failure: the bench run test=conf_min_switch, whose queued results cross a commit of another CONF_MIN

set source build/mokolo_sgm_1_1/src/rtl/sgm_sum.sv
set file [open $source]
set text [read $file]
close $file

# take the flag at the port in place of the queue entry
set output {queue_entry[0][13:6], queue_entry[0][16], 1'b0}
if {[string first $output $text] < 0} {
    error "no dsp_data assignment with '$output' in $source"
}
set text [string map [list $output {queue_entry[0][13:6], queue_entry[0][13:6] < conf_min, 1'b0}] $text]

set file [open $source w]
puts -nonewline $file $text
close $file
puts "dsp_data\[7\] in $source now compares at the port"
