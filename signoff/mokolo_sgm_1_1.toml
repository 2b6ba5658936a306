# Mokolo-SGM release 1.1 sign-off configuration

# The drop analysis feeds each rail at its M9 straps under the SoC's bump pads.
include = ["signoff/mokolo_sgm.limits.toml", "signoff/mokolo_sgm.feed.toml"]
design = "build/mokolo_sgm_1_1/src/design.json"
patience = 4

[files]
synth = "build/mokolo_sgm_1_1/1_synth.v"
odb = "build/mokolo_sgm_1_1/6_final.odb"
gds = "build/mokolo_sgm_1_1/6_final.gds"

# hand-off views committed for integration
[[rebuilt]]
committed = "views_1_1/*.lef"
built = "build/mokolo_sgm_1_1/views/*.lef"

[[rebuilt]]
committed = "views_1_1/*.lib"
built = "build/mokolo_sgm_1_1/views/*.lib"

# memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# modes
[[mode]]
name = "func"
sdc = ["build/mokolo_sgm_1_1/src/constraints/mokolo_sgm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/mokolo_sgm_1_1/src/constraints/mokolo_sgm.shift.sdc"]

# reset budgets, half of each clock's period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 2.0]

# scan ports in functional mode, half of the chain clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request_reg", "u_regs.start_request_reg", "u_regs.tag_ack_reg"]
reason = "COMMIT and START requests and the tag-error acknowledge, levels held through four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_ack_reg", "u_regs.start_ack_reg", "u_regs.tag_request_reg", "u_regs.cfg_valid_reg", "u_regs.running_reg", "u_regs.core_active_reg"]
reason = "core acknowledges, the tag-error request and the CONFIGURED, RUNNING and CORE_ACTIVE levels"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_width[*]_reg", "u_regs.transfer_height[*]_reg", "u_regs.transfer_p1[*]_reg", "u_regs.transfer_p2[*]_reg", "u_regs.transfer_conf_min[*]_reg"]
to = ["u_regs.cfg_width[*]_reg", "u_regs.cfg_height[*]_reg", "u_regs.cfg_p1[*]_reg", "u_regs.cfg_p2[*]_reg", "u_regs.cfg_conf_min[*]_reg"]
gated_by = ["u_regs.u_commit_request_sync.stage1_reg"]
reason = "transfer registers, loaded at COMMIT before the request rises and held until the handshake ends; the core copy loads them only on a take that follows the synchronized request"

# register map
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 23, so these write-data bits are ignored as the register map says"

[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read-data bits that are zero in every register and in the ID value read 0 as the register map says"

[[allow]]
what = "constant_output"
names = ["dsp_data[6]"]
reason = "bit 6 of a result word is zero between the disparity and LOW_CONFIDENCE, as the interface gives the word"

# coverage
[[coverage.exclude]]
module = "sgm_sum"
text = ["if (!not_above_sum(after_value, but_first))"]
reason = "the arm runs only when the best sum is lane 7 of the previous chunk, where after_value holds the no-value code 1023; a sum of four 8-bit path costs is at most 1020, so but_first is always below it and the else arm is never taken"

# the ECO on the routed 1.0 database
[frozen]
start = "build/mokolo_sgm/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO size, estimated from the netlist patch before the first ECO run: 167 gates, 36
# registers and 8 input buffers, with up to 29 more for repair, make 240 cells. Their
# nets, the clock, scan enable and chain nets they join, and the ports and D pins driven
# anew come to about 350 nets, and the router may take up some neighbours.
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# project checks, each seen to fail once
[[fault]]
patch = "tests/faults/model_confidence_neighbours.patch"
command = "python3 -m pytest -q tests/test_model.py"
says = "failed"

[[fault]]
name = "rf_gate_bypass"
build = "openroad -exit -no_init tests/faults/rf_gate_bypass.tcl"
command = "python3 scripts/rf_report.py"
says = "FAIL: gated share"
needs = ["build/mokolo_sgm/6_final.odb", "build/mokolo_sgm/6_final.spef"]

[[fault]]
name = "slvt_everywhere"
build = "tclsh tests/faults/slvt_everywhere.tcl"
command = "python3 scripts/slvt_share.py"
says = "FAIL: SLVT share"
needs = ["build/mokolo_sgm/6_final.v", "build/mokolo_sgm/1_synth.v"]

[[fault]]
name = "xprop_pready_loop"
build = "tclsh tests/faults/xprop_pready_loop.tcl"
command = "python3 scripts/xprop_sim.py"
says = "FAIL: no control output is X or Z after reset"

[[fault]]
name = "scan_enable_open"
build = "openroad -exit -no_init tests/faults/scan_enable_open.tcl"
command = "python3 scripts/scan_shift.py"
says = "FAIL: scan_out[3] returns"
needs = ["build/mokolo_sgm/3_place.odb", "build/mokolo_sgm/scan_chains.tsv"]

[[fault]]
name = "loop_extra_stages"
build = "tclsh tests/faults/loop_extra_stages.tcl"
command = "python3 scripts/loop_depth.py"
says = "FAIL: horizontal loop has 10 register stages"

[[fault]]
name = "floorplan_macro_flipped"
build = "openroad -exit -no_init tests/faults/floorplan_macro_flipped.tcl"
command = "python3 scripts/check_floorplan.py"
says = "FAIL: u_sram_top_left_low.u_ram orientation R0 is MY"
needs = ["build/mokolo_sgm/2_floorplan.odb", "build/mokolo_sgm/3_place.odb", "build/mokolo_sgm/scan_chains.tsv"]

[[fault]]
name = "scan_en_pin_open"
build = "openroad -exit -no_init tests/faults/scan_en_pin_open.tcl"
command = "python3 scripts/scan_en_timing.py"
says = "FAIL: SS: every SE pin"
needs = ["build/mokolo_sgm/6_final.odb", "build/mokolo_sgm/6_final.spef"]

[[fault]]
name = "clock_sram_pin_open"
build = "openroad -exit -no_init tests/faults/clock_sram_pin_open.tcl"
command = "python3 scripts/clock_trees.py --corners SS"
says = "FAIL: u_sram_winner.u_ram/clk has no propagated clock arrival"
needs = ["build/mokolo_sgm/6_final.odb", "build/mokolo_sgm/6_final.spef"]

[[fault]]
name = "model_drivers_twice"
build = "openroad -exit -no_init tests/faults/model_drivers_twice.tcl"
command = "python3 scripts/model_check.py"
says = "FAIL: func SS cost/in setup"
needs = ["build/mokolo_sgm/6_final.odb", "build/mokolo_sgm/6_final.spef"]

[[fault]]
name = "model_wrong_corner"
build = "openroad -exit -no_init tests/faults/model_wrong_corner.tcl"
command = "python3 scripts/model_check.py"
says = "FAIL: func FF cost/in setup"
needs = ["build/mokolo_sgm/6_final.odb", "build/mokolo_sgm/6_final.spef"]
