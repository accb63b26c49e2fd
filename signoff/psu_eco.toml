# Daegu-PSU release 1.2: the rank cap change on the release 1.1 layout

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml", "signoff/psu_eco_frozen.toml"]
design = "build/eco/src/design.json"

# A flat block of about 120,000 placed cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/9_final.def"
gds = "build/eco/9_final.gds"

# Change against the plan of the floorplan and clocking guide, 1.5 times its estimates of 986 cells
# added and 352 removed, the MBIST mends included
[[goal]]
figure = "cells_added"
max = 1479

[[goal]]
figure = "cells_removed"
max = 528

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Core reset and MBIST fail bits
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer; test_mode alone lets the pin past the synchronizer. The run synchronizer takes it as its clear and can leave it up to two clk edges after the reset synchronizer, so the MBIST start detector holds its reference set until three cycles after the core reset ends, and a run bit left at 1 starts no run"

[[crossing]]
scheme = "qualified"
from = ["u_ctb.*.u_sram.fail", "u_bstore.*.u_sram.fail"]
reason = "fail bits are final before done rises and only the start of a run clears them, so they are final whenever the synchronized done reads 1, also for the two tck edges after a reset has cleared done"
