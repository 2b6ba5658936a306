# Mokolo-SGM flow constraints

source constraints/mokolo_sgm.func.sdc

# The flow times functional mode with scan_en left free, so that placement and the tree
# also repair hold on the shift paths. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en changes only between shift and capture, with the clocks at the shift period, so
# its tree to the scan flops and the clock gates is bounded by one shift period, and it has
# no hold check.
set_max_delay 9000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
