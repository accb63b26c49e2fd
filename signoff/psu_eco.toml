# Daegu-PSU release 1.2: the rank cap change on the release 1.1 layout

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml", "signoff/psu_eco_frozen.toml"]
design = "build/eco/src/design.json"

# A flat block of about 120,000 placed cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/9_final.def"
gds = "build/eco/9_final.gds"

# Change against the plan of the floorplan and clocking guide
[[goal]]
figure = "cells_added"
max = 1245

[[goal]]
figure = "cells_removed"
max = 295

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
