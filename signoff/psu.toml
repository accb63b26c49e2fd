# Daegu-PSU sign-off configuration

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml"]
design = "design.json"

# A flat block of about 120,000 placed cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/psu/1_synth.v"
def = "build/psu/9_final.def"
gds = "build/psu/9_final.gds"

# Core reset and MBIST fail bits, as release 1.1 has them
# The rank cap change mends two faults behind these crossings, so its configuration gives them
# reasons of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer; the run synchronizer takes it as its clear, and test_mode alone lets the pin past the synchronizer. Known fault of release 1.1, mended in release 1.2: when the run synchronizer leaves its clear an edge after the reset synchronizer, a run bit left at 1 starts a run"

[[crossing]]
scheme = "qualified"
from = ["u_ctb.*.u_sram.fail", "u_bstore.*.u_sram.fail"]
reason = "fail bits are final before done rises and are read in tck only behind the synchronized done. Known fault of release 1.1, mended in release 1.2: rst_n clears them while the synchronized done still reads 1 for two tck edges"
