# Mokolo-SGM sign-off configuration

include = "signoff/mokolo_sgm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mokolo_sgm/1_synth.v"
odb = "build/mokolo_sgm/6_final.odb"
gds = "build/mokolo_sgm/6_final.gds"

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
from = ["u_regs.transfer_width", "u_regs.transfer_height", "u_regs.transfer_p1", "u_regs.transfer_p2"]
reason = "transfer registers, loaded at COMMIT before the request rises and held until the handshake ends; the core samples them only on a take that follows the synchronized request"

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
needs = ["build/mokolo_sgm/3_place.odb"]

[[fault]]
name = "slvt_everywhere"
build = "tclsh tests/faults/slvt_everywhere.tcl"
command = "python3 scripts/slvt_share.py"
says = "FAIL: SLVT share"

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
