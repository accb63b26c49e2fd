# Daegu-PSU sign-off configuration

include = "signoff/psu.limits.toml"
design = "design.json"

[files]
synth = "build/psu/1_synth.v"
def = "build/psu/6_final.def"
gds = "build/psu/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# SRAM macro of the kit, with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the core reset straight from the pin, and the tester holds rst_n high in both scan modes"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset, released with TMS high so that the controller stays in Test-Logic-Reset"

# MBIST run, done and fail
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_bit"]
reason = "run bit from the TAP into clk through psu_sync; a run starts only on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "done from clk into tck through psu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ctb.*.u_sram.fail", "u_bstore.*.u_sram.fail"]
reason = "fail bits are final before done rises and are read in tck only behind the synchronized done"

# Bump landings
# Each rail is fed at four points on every M9 strap of its net under each 16 um bump landing.
# The drop trial writes these for the present outline; they move with it.
[power]
sources.VDD = [
  ["M9", 30.550, 20.925], ["M9", 30.550, 24.925], ["M9", 30.550, 28.925], ["M9", 30.550, 32.925],
  ["M9", 20.550, 20.925], ["M9", 20.550, 24.925], ["M9", 20.550, 28.925], ["M9", 20.550, 32.925],
  ["M9", 30.550, 120.925], ["M9", 30.550, 124.925], ["M9", 30.550, 128.925], ["M9", 30.550, 132.925],
  ["M9", 20.550, 120.925], ["M9", 20.550, 124.925], ["M9", 20.550, 128.925], ["M9", 20.550, 132.925],
  ["M9", 80.550, 70.925], ["M9", 80.550, 74.925], ["M9", 80.550, 78.925], ["M9", 80.550, 82.925],
  ["M9", 70.550, 70.925], ["M9", 70.550, 74.925], ["M9", 70.550, 78.925], ["M9", 70.550, 82.925],
  ["M9", 80.550, 170.925], ["M9", 80.550, 174.925], ["M9", 80.550, 178.925], ["M9", 80.550, 182.925],
  ["M9", 70.550, 170.925], ["M9", 70.550, 174.925], ["M9", 70.550, 178.925], ["M9", 70.550, 182.925],
  ["M9", 130.550, 20.925], ["M9", 130.550, 24.925], ["M9", 130.550, 28.925], ["M9", 130.550, 32.925],
  ["M9", 120.550, 20.925], ["M9", 120.550, 24.925], ["M9", 120.550, 28.925], ["M9", 120.550, 32.925],
  ["M9", 130.550, 120.925], ["M9", 130.550, 124.925], ["M9", 130.550, 128.925], ["M9", 130.550, 132.925],
  ["M9", 120.550, 120.925], ["M9", 120.550, 124.925], ["M9", 120.550, 128.925], ["M9", 120.550, 132.925],
  ["M9", 180.550, 70.925], ["M9", 180.550, 74.925], ["M9", 180.550, 78.925], ["M9", 180.550, 82.925],
  ["M9", 170.550, 70.925], ["M9", 170.550, 74.925], ["M9", 170.550, 78.925], ["M9", 170.550, 82.925],
  ["M9", 180.550, 170.925], ["M9", 180.550, 174.925], ["M9", 180.550, 178.925], ["M9", 180.550, 182.925],
  ["M9", 170.550, 170.925], ["M9", 170.550, 174.925], ["M9", 170.550, 178.925], ["M9", 170.550, 182.925],
  ["M9", 230.550, 20.925], ["M9", 230.550, 24.925], ["M9", 230.550, 28.925], ["M9", 230.550, 32.925],
  ["M9", 220.550, 20.925], ["M9", 220.550, 24.925], ["M9", 220.550, 28.925], ["M9", 220.550, 32.925],
  ["M9", 230.550, 120.925], ["M9", 230.550, 124.925], ["M9", 230.550, 128.925], ["M9", 230.550, 132.925],
  ["M9", 220.550, 120.925], ["M9", 220.550, 124.925], ["M9", 220.550, 128.925], ["M9", 220.550, 132.925],
  ["M9", 280.550, 70.925], ["M9", 280.550, 74.925], ["M9", 280.550, 78.925], ["M9", 280.550, 82.925],
  ["M9", 270.550, 70.925], ["M9", 270.550, 74.925], ["M9", 270.550, 78.925], ["M9", 270.550, 82.925],
  ["M9", 280.550, 170.925], ["M9", 280.550, 174.925], ["M9", 280.550, 178.925], ["M9", 280.550, 182.925],
  ["M9", 270.550, 170.925], ["M9", 270.550, 174.925], ["M9", 270.550, 178.925], ["M9", 270.550, 182.925],
  ["M9", 330.550, 20.925], ["M9", 330.550, 24.925], ["M9", 330.550, 28.925], ["M9", 330.550, 32.925],
  ["M9", 320.550, 20.925], ["M9", 320.550, 24.925], ["M9", 320.550, 28.925], ["M9", 320.550, 32.925],
  ["M9", 330.550, 120.925], ["M9", 330.550, 124.925], ["M9", 330.550, 128.925], ["M9", 330.550, 132.925],
  ["M9", 320.550, 120.925], ["M9", 320.550, 124.925], ["M9", 320.550, 128.925], ["M9", 320.550, 132.925],
  ["M9", 380.550, 70.925], ["M9", 380.550, 74.925], ["M9", 380.550, 78.925], ["M9", 380.550, 82.925],
  ["M9", 370.550, 70.925], ["M9", 370.550, 74.925], ["M9", 370.550, 78.925], ["M9", 370.550, 82.925],
  ["M9", 380.550, 170.925], ["M9", 380.550, 174.925], ["M9", 380.550, 178.925], ["M9", 380.550, 182.925],
  ["M9", 370.550, 170.925], ["M9", 370.550, 174.925], ["M9", 370.550, 178.925], ["M9", 370.550, 182.925],
]
sources.VSS = [
  ["M9", 35.550, 70.925], ["M9", 35.550, 74.925], ["M9", 35.550, 78.925], ["M9", 35.550, 82.925],
  ["M9", 25.550, 70.925], ["M9", 25.550, 74.925], ["M9", 25.550, 78.925], ["M9", 25.550, 82.925],
  ["M9", 35.550, 170.925], ["M9", 35.550, 174.925], ["M9", 35.550, 178.925], ["M9", 35.550, 182.925],
  ["M9", 25.550, 170.925], ["M9", 25.550, 174.925], ["M9", 25.550, 178.925], ["M9", 25.550, 182.925],
  ["M9", 85.550, 20.925], ["M9", 85.550, 24.925], ["M9", 85.550, 28.925], ["M9", 85.550, 32.925],
  ["M9", 75.550, 20.925], ["M9", 75.550, 24.925], ["M9", 75.550, 28.925], ["M9", 75.550, 32.925],
  ["M9", 85.550, 120.925], ["M9", 85.550, 124.925], ["M9", 85.550, 128.925], ["M9", 85.550, 132.925],
  ["M9", 75.550, 120.925], ["M9", 75.550, 124.925], ["M9", 75.550, 128.925], ["M9", 75.550, 132.925],
  ["M9", 135.550, 70.925], ["M9", 135.550, 74.925], ["M9", 135.550, 78.925], ["M9", 135.550, 82.925],
  ["M9", 125.550, 70.925], ["M9", 125.550, 74.925], ["M9", 125.550, 78.925], ["M9", 125.550, 82.925],
  ["M9", 135.550, 170.925], ["M9", 135.550, 174.925], ["M9", 135.550, 178.925], ["M9", 135.550, 182.925],
  ["M9", 125.550, 170.925], ["M9", 125.550, 174.925], ["M9", 125.550, 178.925], ["M9", 125.550, 182.925],
  ["M9", 185.550, 20.925], ["M9", 185.550, 24.925], ["M9", 185.550, 28.925], ["M9", 185.550, 32.925],
  ["M9", 175.550, 20.925], ["M9", 175.550, 24.925], ["M9", 175.550, 28.925], ["M9", 175.550, 32.925],
  ["M9", 185.550, 120.925], ["M9", 185.550, 124.925], ["M9", 185.550, 128.925], ["M9", 185.550, 132.925],
  ["M9", 175.550, 120.925], ["M9", 175.550, 124.925], ["M9", 175.550, 128.925], ["M9", 175.550, 132.925],
  ["M9", 235.550, 70.925], ["M9", 235.550, 74.925], ["M9", 235.550, 78.925], ["M9", 235.550, 82.925],
  ["M9", 225.550, 70.925], ["M9", 225.550, 74.925], ["M9", 225.550, 78.925], ["M9", 225.550, 82.925],
  ["M9", 235.550, 170.925], ["M9", 235.550, 174.925], ["M9", 235.550, 178.925], ["M9", 235.550, 182.925],
  ["M9", 225.550, 170.925], ["M9", 225.550, 174.925], ["M9", 225.550, 178.925], ["M9", 225.550, 182.925],
  ["M9", 285.550, 20.925], ["M9", 285.550, 24.925], ["M9", 285.550, 28.925], ["M9", 285.550, 32.925],
  ["M9", 275.550, 20.925], ["M9", 275.550, 24.925], ["M9", 275.550, 28.925], ["M9", 275.550, 32.925],
  ["M9", 285.550, 120.925], ["M9", 285.550, 124.925], ["M9", 285.550, 128.925], ["M9", 285.550, 132.925],
  ["M9", 275.550, 120.925], ["M9", 275.550, 124.925], ["M9", 275.550, 128.925], ["M9", 275.550, 132.925],
  ["M9", 335.550, 70.925], ["M9", 335.550, 74.925], ["M9", 335.550, 78.925], ["M9", 335.550, 82.925],
  ["M9", 325.550, 70.925], ["M9", 325.550, 74.925], ["M9", 325.550, 78.925], ["M9", 325.550, 82.925],
  ["M9", 335.550, 170.925], ["M9", 335.550, 174.925], ["M9", 335.550, 178.925], ["M9", 335.550, 182.925],
  ["M9", 325.550, 170.925], ["M9", 325.550, 174.925], ["M9", 325.550, 178.925], ["M9", 325.550, 182.925],
  ["M9", 385.550, 20.925], ["M9", 385.550, 24.925], ["M9", 385.550, 28.925], ["M9", 385.550, 32.925],
  ["M9", 375.550, 20.925], ["M9", 375.550, 24.925], ["M9", 375.550, 28.925], ["M9", 375.550, 32.925],
  ["M9", 385.550, 120.925], ["M9", 385.550, 124.925], ["M9", 385.550, 128.925], ["M9", 385.550, 132.925],
  ["M9", 375.550, 120.925], ["M9", 375.550, 124.925], ["M9", 375.550, 128.925], ["M9", 375.550, 132.925],
]
