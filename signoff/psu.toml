# Daegu-PSU sign-off configuration

include = "signoff/psu.limits.toml"
design = "design.json"

[files]
synth = "build/psu/1_synth.v"
def = "build/psu/9_final.def"
gds = "build/psu/9_final.gds"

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
# They were written by the drop trial (make ir_trial, reports/power_sources.toml) for the outline
# frozen at RTL freeze, 397.44 x 198.72 um.
[power]
sources.VDD = [
  ["M9", 30.420, 18.360],
  ["M9", 30.420, 22.360],
  ["M9", 30.420, 26.360],
  ["M9", 30.420, 30.360],
  ["M9", 24.420, 18.360],
  ["M9", 24.420, 22.360],
  ["M9", 24.420, 26.360],
  ["M9", 24.420, 30.360],
  ["M9", 18.420, 18.360],
  ["M9", 18.420, 22.360],
  ["M9", 18.420, 26.360],
  ["M9", 18.420, 30.360],
  ["M9", 30.420, 118.360],
  ["M9", 30.420, 122.360],
  ["M9", 30.420, 126.360],
  ["M9", 30.420, 130.360],
  ["M9", 24.420, 118.360],
  ["M9", 24.420, 122.360],
  ["M9", 24.420, 126.360],
  ["M9", 24.420, 130.360],
  ["M9", 18.420, 118.360],
  ["M9", 18.420, 122.360],
  ["M9", 18.420, 126.360],
  ["M9", 18.420, 130.360],
  ["M9", 78.420, 68.360],
  ["M9", 78.420, 72.360],
  ["M9", 78.420, 76.360],
  ["M9", 78.420, 80.360],
  ["M9", 72.420, 68.360],
  ["M9", 72.420, 72.360],
  ["M9", 72.420, 76.360],
  ["M9", 72.420, 80.360],
  ["M9", 66.420, 68.360],
  ["M9", 66.420, 72.360],
  ["M9", 66.420, 76.360],
  ["M9", 66.420, 80.360],
  ["M9", 78.420, 168.360],
  ["M9", 78.420, 172.360],
  ["M9", 78.420, 176.360],
  ["M9", 78.420, 180.360],
  ["M9", 72.420, 168.360],
  ["M9", 72.420, 172.360],
  ["M9", 72.420, 176.360],
  ["M9", 72.420, 180.360],
  ["M9", 66.420, 168.360],
  ["M9", 66.420, 172.360],
  ["M9", 66.420, 176.360],
  ["M9", 66.420, 180.360],
  ["M9", 132.420, 18.360],
  ["M9", 132.420, 22.360],
  ["M9", 132.420, 26.360],
  ["M9", 132.420, 30.360],
  ["M9", 126.420, 18.360],
  ["M9", 126.420, 22.360],
  ["M9", 126.420, 26.360],
  ["M9", 126.420, 30.360],
  ["M9", 120.420, 18.360],
  ["M9", 120.420, 22.360],
  ["M9", 120.420, 26.360],
  ["M9", 120.420, 30.360],
  ["M9", 132.420, 118.360],
  ["M9", 132.420, 122.360],
  ["M9", 132.420, 126.360],
  ["M9", 132.420, 130.360],
  ["M9", 126.420, 118.360],
  ["M9", 126.420, 122.360],
  ["M9", 126.420, 126.360],
  ["M9", 126.420, 130.360],
  ["M9", 120.420, 118.360],
  ["M9", 120.420, 122.360],
  ["M9", 120.420, 126.360],
  ["M9", 120.420, 130.360],
  ["M9", 180.420, 68.360],
  ["M9", 180.420, 72.360],
  ["M9", 180.420, 76.360],
  ["M9", 180.420, 80.360],
  ["M9", 174.420, 68.360],
  ["M9", 174.420, 72.360],
  ["M9", 174.420, 76.360],
  ["M9", 174.420, 80.360],
  ["M9", 168.420, 68.360],
  ["M9", 168.420, 72.360],
  ["M9", 168.420, 76.360],
  ["M9", 168.420, 80.360],
  ["M9", 180.420, 168.360],
  ["M9", 180.420, 172.360],
  ["M9", 180.420, 176.360],
  ["M9", 180.420, 180.360],
  ["M9", 174.420, 168.360],
  ["M9", 174.420, 172.360],
  ["M9", 174.420, 176.360],
  ["M9", 174.420, 180.360],
  ["M9", 168.420, 168.360],
  ["M9", 168.420, 172.360],
  ["M9", 168.420, 176.360],
  ["M9", 168.420, 180.360],
  ["M9", 228.420, 18.360],
  ["M9", 228.420, 22.360],
  ["M9", 228.420, 26.360],
  ["M9", 228.420, 30.360],
  ["M9", 222.420, 18.360],
  ["M9", 222.420, 22.360],
  ["M9", 222.420, 26.360],
  ["M9", 222.420, 30.360],
  ["M9", 216.420, 18.360],
  ["M9", 216.420, 22.360],
  ["M9", 216.420, 26.360],
  ["M9", 216.420, 30.360],
  ["M9", 228.420, 118.360],
  ["M9", 228.420, 122.360],
  ["M9", 228.420, 126.360],
  ["M9", 228.420, 130.360],
  ["M9", 222.420, 118.360],
  ["M9", 222.420, 122.360],
  ["M9", 222.420, 126.360],
  ["M9", 222.420, 130.360],
  ["M9", 216.420, 118.360],
  ["M9", 216.420, 122.360],
  ["M9", 216.420, 126.360],
  ["M9", 216.420, 130.360],
  ["M9", 282.420, 68.360],
  ["M9", 282.420, 72.360],
  ["M9", 282.420, 76.360],
  ["M9", 282.420, 80.360],
  ["M9", 276.420, 68.360],
  ["M9", 276.420, 72.360],
  ["M9", 276.420, 76.360],
  ["M9", 276.420, 80.360],
  ["M9", 270.420, 68.360],
  ["M9", 270.420, 72.360],
  ["M9", 270.420, 76.360],
  ["M9", 270.420, 80.360],
  ["M9", 282.420, 168.360],
  ["M9", 282.420, 172.360],
  ["M9", 282.420, 176.360],
  ["M9", 282.420, 180.360],
  ["M9", 276.420, 168.360],
  ["M9", 276.420, 172.360],
  ["M9", 276.420, 176.360],
  ["M9", 276.420, 180.360],
  ["M9", 270.420, 168.360],
  ["M9", 270.420, 172.360],
  ["M9", 270.420, 176.360],
  ["M9", 270.420, 180.360],
  ["M9", 330.420, 18.360],
  ["M9", 330.420, 22.360],
  ["M9", 330.420, 26.360],
  ["M9", 330.420, 30.360],
  ["M9", 324.420, 18.360],
  ["M9", 324.420, 22.360],
  ["M9", 324.420, 26.360],
  ["M9", 324.420, 30.360],
  ["M9", 318.420, 18.360],
  ["M9", 318.420, 22.360],
  ["M9", 318.420, 26.360],
  ["M9", 318.420, 30.360],
  ["M9", 330.420, 118.360],
  ["M9", 330.420, 122.360],
  ["M9", 330.420, 126.360],
  ["M9", 330.420, 130.360],
  ["M9", 324.420, 118.360],
  ["M9", 324.420, 122.360],
  ["M9", 324.420, 126.360],
  ["M9", 324.420, 130.360],
  ["M9", 318.420, 118.360],
  ["M9", 318.420, 122.360],
  ["M9", 318.420, 126.360],
  ["M9", 318.420, 130.360],
  ["M9", 378.420, 68.360],
  ["M9", 378.420, 72.360],
  ["M9", 378.420, 76.360],
  ["M9", 378.420, 80.360],
  ["M9", 372.420, 68.360],
  ["M9", 372.420, 72.360],
  ["M9", 372.420, 76.360],
  ["M9", 372.420, 80.360],
  ["M9", 366.420, 68.360],
  ["M9", 366.420, 72.360],
  ["M9", 366.420, 76.360],
  ["M9", 366.420, 80.360],
  ["M9", 378.420, 168.360],
  ["M9", 378.420, 172.360],
  ["M9", 378.420, 176.360],
  ["M9", 378.420, 180.360],
  ["M9", 372.420, 168.360],
  ["M9", 372.420, 172.360],
  ["M9", 372.420, 176.360],
  ["M9", 372.420, 180.360],
  ["M9", 366.420, 168.360],
  ["M9", 366.420, 172.360],
  ["M9", 366.420, 176.360],
  ["M9", 366.420, 180.360],
]
sources.VSS = [
  ["M9", 27.420, 68.360],
  ["M9", 27.420, 72.360],
  ["M9", 27.420, 76.360],
  ["M9", 27.420, 80.360],
  ["M9", 21.420, 68.360],
  ["M9", 21.420, 72.360],
  ["M9", 21.420, 76.360],
  ["M9", 21.420, 80.360],
  ["M9", 15.420, 68.360],
  ["M9", 15.420, 72.360],
  ["M9", 15.420, 76.360],
  ["M9", 15.420, 80.360],
  ["M9", 27.420, 168.360],
  ["M9", 27.420, 172.360],
  ["M9", 27.420, 176.360],
  ["M9", 27.420, 180.360],
  ["M9", 21.420, 168.360],
  ["M9", 21.420, 172.360],
  ["M9", 21.420, 176.360],
  ["M9", 21.420, 180.360],
  ["M9", 15.420, 168.360],
  ["M9", 15.420, 172.360],
  ["M9", 15.420, 176.360],
  ["M9", 15.420, 180.360],
  ["M9", 81.420, 18.360],
  ["M9", 81.420, 22.360],
  ["M9", 81.420, 26.360],
  ["M9", 81.420, 30.360],
  ["M9", 75.420, 18.360],
  ["M9", 75.420, 22.360],
  ["M9", 75.420, 26.360],
  ["M9", 75.420, 30.360],
  ["M9", 69.420, 18.360],
  ["M9", 69.420, 22.360],
  ["M9", 69.420, 26.360],
  ["M9", 69.420, 30.360],
  ["M9", 81.420, 118.360],
  ["M9", 81.420, 122.360],
  ["M9", 81.420, 126.360],
  ["M9", 81.420, 130.360],
  ["M9", 75.420, 118.360],
  ["M9", 75.420, 122.360],
  ["M9", 75.420, 126.360],
  ["M9", 75.420, 130.360],
  ["M9", 69.420, 118.360],
  ["M9", 69.420, 122.360],
  ["M9", 69.420, 126.360],
  ["M9", 69.420, 130.360],
  ["M9", 129.420, 68.360],
  ["M9", 129.420, 72.360],
  ["M9", 129.420, 76.360],
  ["M9", 129.420, 80.360],
  ["M9", 123.420, 68.360],
  ["M9", 123.420, 72.360],
  ["M9", 123.420, 76.360],
  ["M9", 123.420, 80.360],
  ["M9", 117.420, 68.360],
  ["M9", 117.420, 72.360],
  ["M9", 117.420, 76.360],
  ["M9", 117.420, 80.360],
  ["M9", 129.420, 168.360],
  ["M9", 129.420, 172.360],
  ["M9", 129.420, 176.360],
  ["M9", 129.420, 180.360],
  ["M9", 123.420, 168.360],
  ["M9", 123.420, 172.360],
  ["M9", 123.420, 176.360],
  ["M9", 123.420, 180.360],
  ["M9", 117.420, 168.360],
  ["M9", 117.420, 172.360],
  ["M9", 117.420, 176.360],
  ["M9", 117.420, 180.360],
  ["M9", 177.420, 18.360],
  ["M9", 177.420, 22.360],
  ["M9", 177.420, 26.360],
  ["M9", 177.420, 30.360],
  ["M9", 171.420, 18.360],
  ["M9", 171.420, 22.360],
  ["M9", 171.420, 26.360],
  ["M9", 171.420, 30.360],
  ["M9", 165.420, 18.360],
  ["M9", 165.420, 22.360],
  ["M9", 165.420, 26.360],
  ["M9", 165.420, 30.360],
  ["M9", 177.420, 118.360],
  ["M9", 177.420, 122.360],
  ["M9", 177.420, 126.360],
  ["M9", 177.420, 130.360],
  ["M9", 171.420, 118.360],
  ["M9", 171.420, 122.360],
  ["M9", 171.420, 126.360],
  ["M9", 171.420, 130.360],
  ["M9", 165.420, 118.360],
  ["M9", 165.420, 122.360],
  ["M9", 165.420, 126.360],
  ["M9", 165.420, 130.360],
  ["M9", 231.420, 68.360],
  ["M9", 231.420, 72.360],
  ["M9", 231.420, 76.360],
  ["M9", 231.420, 80.360],
  ["M9", 225.420, 68.360],
  ["M9", 225.420, 72.360],
  ["M9", 225.420, 76.360],
  ["M9", 225.420, 80.360],
  ["M9", 219.420, 68.360],
  ["M9", 219.420, 72.360],
  ["M9", 219.420, 76.360],
  ["M9", 219.420, 80.360],
  ["M9", 231.420, 168.360],
  ["M9", 231.420, 172.360],
  ["M9", 231.420, 176.360],
  ["M9", 231.420, 180.360],
  ["M9", 225.420, 168.360],
  ["M9", 225.420, 172.360],
  ["M9", 225.420, 176.360],
  ["M9", 225.420, 180.360],
  ["M9", 219.420, 168.360],
  ["M9", 219.420, 172.360],
  ["M9", 219.420, 176.360],
  ["M9", 219.420, 180.360],
  ["M9", 279.420, 18.360],
  ["M9", 279.420, 22.360],
  ["M9", 279.420, 26.360],
  ["M9", 279.420, 30.360],
  ["M9", 273.420, 18.360],
  ["M9", 273.420, 22.360],
  ["M9", 273.420, 26.360],
  ["M9", 273.420, 30.360],
  ["M9", 267.420, 18.360],
  ["M9", 267.420, 22.360],
  ["M9", 267.420, 26.360],
  ["M9", 267.420, 30.360],
  ["M9", 279.420, 118.360],
  ["M9", 279.420, 122.360],
  ["M9", 279.420, 126.360],
  ["M9", 279.420, 130.360],
  ["M9", 273.420, 118.360],
  ["M9", 273.420, 122.360],
  ["M9", 273.420, 126.360],
  ["M9", 273.420, 130.360],
  ["M9", 267.420, 118.360],
  ["M9", 267.420, 122.360],
  ["M9", 267.420, 126.360],
  ["M9", 267.420, 130.360],
  ["M9", 327.420, 68.360],
  ["M9", 327.420, 72.360],
  ["M9", 327.420, 76.360],
  ["M9", 327.420, 80.360],
  ["M9", 321.420, 68.360],
  ["M9", 321.420, 72.360],
  ["M9", 321.420, 76.360],
  ["M9", 321.420, 80.360],
  ["M9", 315.420, 68.360],
  ["M9", 315.420, 72.360],
  ["M9", 315.420, 76.360],
  ["M9", 315.420, 80.360],
  ["M9", 327.420, 168.360],
  ["M9", 327.420, 172.360],
  ["M9", 327.420, 176.360],
  ["M9", 327.420, 180.360],
  ["M9", 321.420, 168.360],
  ["M9", 321.420, 172.360],
  ["M9", 321.420, 176.360],
  ["M9", 321.420, 180.360],
  ["M9", 315.420, 168.360],
  ["M9", 315.420, 172.360],
  ["M9", 315.420, 176.360],
  ["M9", 315.420, 180.360],
  ["M9", 381.420, 18.360],
  ["M9", 381.420, 22.360],
  ["M9", 381.420, 26.360],
  ["M9", 381.420, 30.360],
  ["M9", 375.420, 18.360],
  ["M9", 375.420, 22.360],
  ["M9", 375.420, 26.360],
  ["M9", 375.420, 30.360],
  ["M9", 369.420, 18.360],
  ["M9", 369.420, 22.360],
  ["M9", 369.420, 26.360],
  ["M9", 369.420, 30.360],
  ["M9", 381.420, 118.360],
  ["M9", 381.420, 122.360],
  ["M9", 381.420, 126.360],
  ["M9", 381.420, 130.360],
  ["M9", 375.420, 118.360],
  ["M9", 375.420, 122.360],
  ["M9", 375.420, 126.360],
  ["M9", 375.420, 130.360],
  ["M9", 369.420, 118.360],
  ["M9", 369.420, 122.360],
  ["M9", 369.420, 126.360],
  ["M9", 369.420, 130.360],
]
