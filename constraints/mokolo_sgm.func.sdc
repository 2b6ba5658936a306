# Mokolo-SGM functional mode

# define the clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# budget the cost stream, 65% of the core period
set cost_inputs [get_ports {cost_valid cost_data[*] cost_stripe cost_row_end}]
set_input_delay {*}$core -max 612 $cost_inputs
set_input_delay {*}$core -min 0 $cost_inputs
set_output_delay {*}$core -max 612 [get_ports cost_ready]
set_output_delay {*}$core -min 0 [get_ports cost_ready]

# budget the disparity stream, 45% of the core period
set dsp_outputs [get_ports {dsp_valid dsp_data[*] dsp_stripe dsp_row_end}]
set_input_delay {*}$core -max 424 [get_ports dsp_ready]
set_input_delay {*}$core -min 0 [get_ports dsp_ready]
set_output_delay {*}$core -max 424 $dsp_outputs
set_output_delay {*}$core -min 0 $dsp_outputs

# budget the APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 1600 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 1600 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# budget the resets, half of each clock's period
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 2000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# budget the scan ports, half of each chain's clock period
# Only the last flop of each chain drives a scan output here, and nothing reads scan_in.
# Chains 0 to 14 run on clk and chain 15 on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# bound the crossings between clk and pclk
# Each one ends at a two-flop synchronizer, or is the configuration bus that the COMMIT
# handshake holds still until its request has been synchronized. One core period bounds
# the data delay of every crossing, and hold does not apply to them.
set core_levels [get_cells {u_regs.commit_ack_reg u_regs.start_ack_reg u_regs.tag_request_reg u_regs.cfg_valid_reg u_regs.running_reg u_regs.core_active_reg}]
set apb_levels [get_cells {u_regs.commit_request_reg u_regs.start_request_reg u_regs.tag_ack_reg}]
set apb_synchronizers [get_cells {u_regs.u_commit_ack_sync.stage1_reg u_regs.u_start_ack_sync.stage1_reg u_regs.u_tag_request_sync.stage1_reg u_regs.u_configured_sync.stage1_reg u_regs.u_running_sync.stage1_reg u_regs.u_core_active_sync.stage1_reg}]
set core_synchronizers [get_cells {u_regs.u_commit_request_sync.stage1_reg u_regs.u_start_request_sync.stage1_reg u_regs.u_tag_ack_sync.stage1_reg}]
set transfer [get_cells u_regs.transfer_*]
set core_copy [get_cells {u_regs.cfg_width* u_regs.cfg_height* u_regs.cfg_p1* u_regs.cfg_p2*}]

# core levels into their APB synchronizers
set_max_delay 941 -ignore_clock_latency -from $core_levels -to $apb_synchronizers
set_false_path -hold -from $core_levels -to $apb_synchronizers

# APB requests and acknowledges into their core synchronizers
set_max_delay 941 -ignore_clock_latency -from $apb_levels -to $core_synchronizers
set_false_path -hold -from $apb_levels -to $core_synchronizers

# configuration held by the COMMIT handshake into the core copy
set_max_delay 941 -ignore_clock_latency -from $transfer -to $core_copy
set_false_path -hold -from $transfer -to $core_copy
