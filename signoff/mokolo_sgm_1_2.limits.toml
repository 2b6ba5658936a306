# Mokolo-SGM release 1.2 targets

kind = "block"
kit = "asap7"

# power at the bench workload, TT: the SRAMs' 77.8 mW and at most 19.2 mW of standard cells
[[goal]]
figure = "power_mw"
max = 97.0

# standard-cell area, 1.1: 7,549 um2
[[goal]]
figure = "cell_area_um2"
max = 7200.0

# setup at SS no worse than 1.1's
[[goal]]
figure = "setup_slack_ns"
min = 0.018
