# Mokolo-SGM flow constraints

source constraints/mokolo_sgm.func.sdc

# The flow times functional mode with scan_en left free, so that placement and the tree
# also repair hold on the shift paths. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# scan_en changes only between shift and capture, with the clocks at the shift period, so
# its tree to the scan flops and the clock gates is bounded by one shift period.
set_max_delay 9000 -from [get_ports scan_en]

# Hold from scan_en is real: a change that reaches a flop before the last shift edge's hold
# window closes corrupts that shift. The test controller launches scan_en on each chain's
# own clock, so hold is timed within clk and within pclk, and not from one to the other.
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
