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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
