# Mokolo-SGM release 1.2 sign-off configuration

# The drop analysis feeds each rail at its M9 straps under the SoC's bump pads.
include = ["signoff/mokolo_sgm.limits.toml", "signoff/mokolo_sgm_1_2.limits.toml", "signoff/mokolo_sgm.feed.toml"]
design = "build/mokolo_sgm_1_1/src/design.json"
patience = 4

# Release 1.2 implements the synthesized netlist of 1.1 again, timed by its constraints.
[files]
synth = "build/mokolo_sgm_1_1/1_synth.v"
odb = "build/mokolo_sgm_1_2/6_final.odb"
gds = "build/mokolo_sgm_1_2/6_final.gds"

# hand-off views committed for integration
[[rebuilt]]
committed = "views_1_2/*.lef"
built = "build/mokolo_sgm_1_2/views/*.lef"

[[rebuilt]]
committed = "views_1_2/*.lib"
built = "build/mokolo_sgm_1_2/views/*.lib"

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

# a new implementation in the outline, with the pins of 1.1
[frozen]
start = "build/mokolo_sgm_1_1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# the commit bench on the 1.1 sources, run through the coverage check as for release 1.1
[[fault]]
name = "commit_before_begun_frame"
build = "tclsh tests/faults/commit_before_begun_frame.tcl build/mokolo_sgm_1_1/src/rtl/sgm_sequencer.sv"
command = "signoff run signoff/mokolo_sgm_1_2.toml --only coverage -j 4 --out build/signoff/fault_commit_frame_1_2"
says = "of commit_frame_tb does not pass: BENCH FAIL"

# project checks of 1.2, each seen to fail once
# The 1.0 and 1.1 faults cover the code that runs alike on every build. These put the
# signed-off 1.1 layout, with its stock tree and hold buffers, in place of 1.2's, which
# the targets of the clock plan and of the hold repair must refuse.
[[fault]]
name = "layout_1_1_as_1_2_hold_buffers"
build = "tclsh tests/faults/layout_1_1_as_1_2.tcl"
command = "python3 scripts/hold_buffers.py --build build/mokolo_sgm_1_2 --max 1500"
says = "FAIL: total hold buffers"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef", "build/mokolo_sgm_1_2/6_final.odb", "build/mokolo_sgm_1_2/6_final.spef"]

# the command of make signoff, with every tree limit
[[fault]]
name = "layout_1_1_as_1_2_clock_trees"
build = "tclsh tests/faults/layout_1_1_as_1_2.tcl"
command = "python3 scripts/clock_trees.py --build build/mokolo_sgm_1_2 --max-clock-cells 700 --no-dummy-loads --max-ocv-ps 34 --max-skew-ps 60"
says = "FAIL: clk buffers and inverters"
needs = ["build/mokolo_sgm_1_1/6_final.odb", "build/mokolo_sgm_1_1/6_final.spef", "build/mokolo_sgm_1_2/6_final.odb", "build/mokolo_sgm_1_2/6_final.spef"]

# the timing models that the 1.2 views stage writes from its own layout
[[fault]]
name = "model_scan_in_arcs_dropped"
build = "tclsh tests/faults/model_scan_in_arcs_dropped.tcl build/mokolo_sgm_1_2"
command = "python3 scripts/model_check.py --build build/mokolo_sgm_1_2"
says = "FAIL: shift SS scan_in[0]: setup check in flat timing, none in the model"
needs = ["build/mokolo_sgm_1_2/6_final.odb", "build/mokolo_sgm_1_2/6_final.spef"]
