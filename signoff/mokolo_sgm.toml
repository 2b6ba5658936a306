# Mokolo-SGM sign-off configuration

# The drop analysis feeds each rail at its M9 straps under the SoC's bump pads.
include = ["signoff/mokolo_sgm.limits.toml", "signoff/mokolo_sgm.feed.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mokolo_sgm/1_synth.v"
odb = "build/mokolo_sgm/6_final.odb"
gds = "build/mokolo_sgm/6_final.gds"

# hand-off views committed for integration
[[rebuilt]]
committed = "views/*.lef"
built = "build/mokolo_sgm/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/mokolo_sgm/views/*.lib"

# memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mokolo_sgm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mokolo_sgm.shift.sdc"]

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
from = ["u_regs.transfer_width[*]_reg", "u_regs.transfer_height[*]_reg", "u_regs.transfer_p1[*]_reg", "u_regs.transfer_p2[*]_reg"]
to = ["u_regs.cfg_width[*]_reg", "u_regs.cfg_height[*]_reg", "u_regs.cfg_p1[*]_reg", "u_regs.cfg_p2[*]_reg"]
gated_by = ["u_regs.u_commit_request_sync.stage1_reg"]
reason = "transfer registers, loaded at COMMIT before the request rises and held until the handshake ends; the core copy loads them only on a take that follows the synchronized request"

# register map
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 15, so these write-data bits are ignored as the register map says"

[[allow]]
what = "constant_output"
names = ["apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field lies above bit 15, and these bits are also zero in the ID value 0x53474D01, so they read 0 as the register map says"

[[allow]]
what = "constant_output"
names = ["dsp_data[6]", "dsp_data[7]"]
reason = "bits 7 and 6 of a result word are zero above the 6-bit disparity, as the interface gives the word"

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
    "+test=late_commit +change=penalty +release=1.0",
    "+test=late_commit +change=width +release=1.0",
    "+test=early_commit +change=penalty +release=1.0",
    "+test=early_commit +change=width +release=1.0",
    "+test=row_end_commit +change=penalty +release=1.0",
    "+test=row_end_commit +change=width +release=1.0",
    "+test=input_gaps +change=penalty +release=1.0",
    "+test=input_gaps +change=width +release=1.0",
    "+test=free_window +edge=last_beat +change=penalty +release=1.0",
    "+test=free_window +edge=first_beat +change=penalty +release=1.0",
    "+test=free_window +edge=recovery +change=penalty +release=1.0",
    "+test=recovery_commit +change=penalty +release=1.0",
    "+test=recovery_commit +change=width +release=1.0",
    "+test=core_reset_commit +change=penalty +release=1.0",
    "+test=core_reset_commit +change=width +release=1.0",
    "+test=apb_reset_commit +change=penalty +release=1.0",
    "+test=apb_reset_commit +change=width +release=1.0",
]

# project checks, each seen to fail once
[[fault]]
patch = "tests/faults/model_confidence_neighbours.patch"
command = "python3 -m pytest -q tests/test_model.py"
says = "failed"

# The bench check runs only the design's bench, and an extra bench whose run fails stops the
# coverage check with an error, which is no catch. The fault therefore runs that check itself.
[[fault]]
name = "commit_before_begun_frame"
build = "tclsh tests/faults/commit_before_begun_frame.tcl rtl/sgm_sequencer.sv"
command = "signoff run signoff/mokolo_sgm.toml --only coverage -j 4 --out build/signoff/fault_commit_frame"
says = "of commit_frame_tb does not pass: BENCH FAIL"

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

[[fault]]
name = "model_scan_in_arcs_dropped"
build = "tclsh tests/faults/model_scan_in_arcs_dropped.tcl"
command = "python3 scripts/model_check.py"
says = "FAIL: shift SS scan_in[0]: setup check in flat timing, none in the model"
needs = ["build/mokolo_sgm/6_final.odb", "build/mokolo_sgm/6_final.spef"]
