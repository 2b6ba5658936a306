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

# runs that catch mutant survivors of release 1.1 (Mokolo-SGM testbench, section Mutants of release 1.1)
# The design's bench already has the twelve runs that sign-off allows, so these go in an extra
# bench on the same testbench, which counts for coverage and mutants but not at a release.
[[extra_bench]]
top = "mokolo_sgm_tb"
files = ["build/mokolo_sgm_1_1/src/tb/mokolo_sgm_tb.sv"]
plusargs = [
    "+test=small +cases=tests/cases_mutants",
    "+test=backpressure +cases=tests/cases_mutants +seed=4",
    "+test=conf_min_switch +cases_1_1=tests/cases_mutants",
    "+test=apb_reset +period_ns=0.95",
]

# COMMIT against a frame boundary (Mokolo-SGM testbench, section Commit against a frame boundary)
[[extra_bench]]
top = "commit_frame_tb"
files = ["tb/commit_frame_tb.sv"]
plusargs = [
    "+test=late_commit +change=penalty +release=1.1",
    "+test=late_commit +change=width +release=1.1",
    "+test=early_commit +change=penalty +release=1.1",
    "+test=early_commit +change=width +release=1.1",
    "+test=row_end_commit +change=penalty +release=1.1",
    "+test=row_end_commit +change=width +release=1.1",
    "+test=input_gaps +change=penalty +release=1.1",
    "+test=input_gaps +change=width +release=1.1",
    "+test=free_window +edge=last_beat +change=penalty +release=1.1",
    "+test=free_window +edge=first_beat +change=penalty +release=1.1",
    "+test=free_window +edge=recovery +change=penalty +release=1.1",
    "+test=recovery_commit +change=penalty +release=1.1",
    "+test=recovery_commit +change=width +release=1.1",
    "+test=core_reset_commit +change=penalty +release=1.1",
    "+test=core_reset_commit +change=width +release=1.1",
    "+test=apb_reset_commit +change=penalty +release=1.1",
    "+test=apb_reset_commit +change=width +release=1.1",
]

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

# project checks of 1.1, each seen to fail once
# The 1.0 faults cover the code of the scripts that run alike on both builds. These
# take the paths that only the 1.1 build has.
[[fault]]
name = "model_flag_at_equal"
build = "tclsh tests/faults/model_flag_at_equal.tcl"
command = "python3 -m pytest -q build/mokolo_sgm_1_1/src/tests/test_model.py"
says = "failed"

[[fault]]
name = "flag_at_port"
build = "tclsh tests/faults/flag_at_port.tcl"
fails = "bench:run/test=conf_min_switch"

# The bench check runs only the design's bench, and an extra bench whose run fails stops the
# coverage check with an error, which is no catch. The fault therefore runs that check itself.
[[fault]]
name = "commit_before_begun_frame"
build = "tclsh tests/faults/commit_before_begun_frame.tcl build/mokolo_sgm_1_1/src/rtl/sgm_sequencer.sv"
command = "signoff run signoff/mokolo_sgm_1_1.toml --only coverage -j 4 --out build/signoff/fault_commit_frame_1_1"
says = "of commit_frame_tb does not pass: BENCH FAIL"

[[fault]]
name = "floorplan_pclk_flop_on_clk_chain"
build = "openroad -exit -no_init tests/faults/floorplan_pclk_flop_on_clk_chain.tcl"
command = "python3 scripts/check_floorplan.py --build build/mokolo_sgm_1_1 --scan-only build/mokolo_sgm_1_1/6_final.odb"
says = "FAIL: chain 0 is clocked by clk only"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/scan_chains.tsv"]

[[fault]]
name = "scan_conf_min_enable_open"
build = "openroad -exit -no_init tests/faults/scan_conf_min_enable_open.tcl"
command = "python3 scripts/scan_shift.py --build build/mokolo_sgm_1_1 build/mokolo_sgm_1_1/6_final.odb --chains build/mokolo_sgm_1_1/scan_chains.tsv"
says = "FAIL: scan_out[15] returns"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/scan_chains.tsv"]

[[fault]]
name = "scan_conf_min_enable_open_timing"
build = "openroad -exit -no_init tests/faults/scan_conf_min_enable_open.tcl"
command = "python3 scripts/scan_en_timing.py --build build/mokolo_sgm_1_1"
says = "FAIL: SS: every SE pin"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef", "build/mokolo_sgm_1_1/scan_chains.tsv"]

[[fault]]
name = "xprop_flag_loop"
build = "tclsh tests/faults/xprop_flag_loop.tcl"
command = "python3 scripts/xprop_sim.py --build build/mokolo_sgm_1_1 --data-outputs"
says = "FAIL: no result word"
needs = ["build/mokolo_sgm_1_1/1_synth.v"]

[[fault]]
name = "constraints_clk_period_cut"
build = "tclsh tests/faults/constraints_clk_period_cut.tcl"
command = "python3 scripts/rf_report.py --build build/mokolo_sgm_1_1"
says = "FAIL: worst read-path slack"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef"]

[[fault]]
name = "constraints_lookup_bound"
build = "tclsh tests/faults/constraints_lookup_bound.tcl"
command = "python3 scripts/rf_report.py --build build/mokolo_sgm_1_1"
says = "FAIL: lookup read slack"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef"]

[[fault]]
name = "constraints_core_copy_misnamed"
build = "tclsh tests/faults/constraints_core_copy_misnamed.tcl"
command = "python3 scripts/clock_trees.py --build build/mokolo_sgm_1_1 --corners SS"
says = "FAIL: reading mokolo_sgm.func.sdc"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef"]

# the timing models that the 1.1 views stage writes from its own layout
[[fault]]
name = "model_scan_in_arcs_dropped"
build = "tclsh tests/faults/model_scan_in_arcs_dropped.tcl build/mokolo_sgm_1_1"
command = "python3 scripts/model_check.py --build build/mokolo_sgm_1_1"
says = "FAIL: shift SS scan_in[0]: setup check in flat timing, none in the model"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef"]
