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
  ["M9", 30.150, 18.225], ["M9", 30.150, 22.225], ["M9", 30.150, 26.225], ["M9", 30.150, 30.225],
  ["M9", 24.150, 18.225], ["M9", 24.150, 22.225], ["M9", 24.150, 26.225], ["M9", 24.150, 30.225],
  ["M9", 18.150, 18.225], ["M9", 18.150, 22.225], ["M9", 18.150, 26.225], ["M9", 18.150, 30.225],
  ["M9", 30.150, 118.225], ["M9", 30.150, 122.225], ["M9", 30.150, 126.225], ["M9", 30.150, 130.225],
  ["M9", 24.150, 118.225], ["M9", 24.150, 122.225], ["M9", 24.150, 126.225], ["M9", 24.150, 130.225],
  ["M9", 18.150, 118.225], ["M9", 18.150, 122.225], ["M9", 18.150, 126.225], ["M9", 18.150, 130.225],
  ["M9", 78.150, 68.225], ["M9", 78.150, 72.225], ["M9", 78.150, 76.225], ["M9", 78.150, 80.225],
  ["M9", 72.150, 68.225], ["M9", 72.150, 72.225], ["M9", 72.150, 76.225], ["M9", 72.150, 80.225],
  ["M9", 66.150, 68.225], ["M9", 66.150, 72.225], ["M9", 66.150, 76.225], ["M9", 66.150, 80.225],
  ["M9", 78.150, 168.225], ["M9", 78.150, 172.225], ["M9", 78.150, 176.225], ["M9", 78.150, 180.225],
  ["M9", 72.150, 168.225], ["M9", 72.150, 172.225], ["M9", 72.150, 176.225], ["M9", 72.150, 180.225],
  ["M9", 66.150, 168.225], ["M9", 66.150, 172.225], ["M9", 66.150, 176.225], ["M9", 66.150, 180.225],
  ["M9", 132.150, 18.225], ["M9", 132.150, 22.225], ["M9", 132.150, 26.225], ["M9", 132.150, 30.225],
  ["M9", 126.150, 18.225], ["M9", 126.150, 22.225], ["M9", 126.150, 26.225], ["M9", 126.150, 30.225],
  ["M9", 120.150, 18.225], ["M9", 120.150, 22.225], ["M9", 120.150, 26.225], ["M9", 120.150, 30.225],
  ["M9", 132.150, 118.225], ["M9", 132.150, 122.225], ["M9", 132.150, 126.225], ["M9", 132.150, 130.225],
  ["M9", 126.150, 118.225], ["M9", 126.150, 122.225], ["M9", 126.150, 126.225], ["M9", 126.150, 130.225],
  ["M9", 120.150, 118.225], ["M9", 120.150, 122.225], ["M9", 120.150, 126.225], ["M9", 120.150, 130.225],
  ["M9", 180.150, 68.225], ["M9", 180.150, 72.225], ["M9", 180.150, 76.225], ["M9", 180.150, 80.225],
  ["M9", 174.150, 68.225], ["M9", 174.150, 72.225], ["M9", 174.150, 76.225], ["M9", 174.150, 80.225],
  ["M9", 168.150, 68.225], ["M9", 168.150, 72.225], ["M9", 168.150, 76.225], ["M9", 168.150, 80.225],
  ["M9", 180.150, 168.225], ["M9", 180.150, 172.225], ["M9", 180.150, 176.225], ["M9", 180.150, 180.225],
  ["M9", 174.150, 168.225], ["M9", 174.150, 172.225], ["M9", 174.150, 176.225], ["M9", 174.150, 180.225],
  ["M9", 168.150, 168.225], ["M9", 168.150, 172.225], ["M9", 168.150, 176.225], ["M9", 168.150, 180.225],
  ["M9", 228.150, 18.225], ["M9", 228.150, 22.225], ["M9", 228.150, 26.225], ["M9", 228.150, 30.225],
  ["M9", 222.150, 18.225], ["M9", 222.150, 22.225], ["M9", 222.150, 26.225], ["M9", 222.150, 30.225],
  ["M9", 216.150, 18.225], ["M9", 216.150, 22.225], ["M9", 216.150, 26.225], ["M9", 216.150, 30.225],
  ["M9", 228.150, 118.225], ["M9", 228.150, 122.225], ["M9", 228.150, 126.225], ["M9", 228.150, 130.225],
  ["M9", 222.150, 118.225], ["M9", 222.150, 122.225], ["M9", 222.150, 126.225], ["M9", 222.150, 130.225],
  ["M9", 216.150, 118.225], ["M9", 216.150, 122.225], ["M9", 216.150, 126.225], ["M9", 216.150, 130.225],
  ["M9", 282.150, 68.225], ["M9", 282.150, 72.225], ["M9", 282.150, 76.225], ["M9", 282.150, 80.225],
  ["M9", 276.150, 68.225], ["M9", 276.150, 72.225], ["M9", 276.150, 76.225], ["M9", 276.150, 80.225],
  ["M9", 270.150, 68.225], ["M9", 270.150, 72.225], ["M9", 270.150, 76.225], ["M9", 270.150, 80.225],
  ["M9", 282.150, 168.225], ["M9", 282.150, 172.225], ["M9", 282.150, 176.225], ["M9", 282.150, 180.225],
  ["M9", 276.150, 168.225], ["M9", 276.150, 172.225], ["M9", 276.150, 176.225], ["M9", 276.150, 180.225],
  ["M9", 270.150, 168.225], ["M9", 270.150, 172.225], ["M9", 270.150, 176.225], ["M9", 270.150, 180.225],
  ["M9", 330.150, 18.225], ["M9", 330.150, 22.225], ["M9", 330.150, 26.225], ["M9", 330.150, 30.225],
  ["M9", 324.150, 18.225], ["M9", 324.150, 22.225], ["M9", 324.150, 26.225], ["M9", 324.150, 30.225],
  ["M9", 318.150, 18.225], ["M9", 318.150, 22.225], ["M9", 318.150, 26.225], ["M9", 318.150, 30.225],
  ["M9", 330.150, 118.225], ["M9", 330.150, 122.225], ["M9", 330.150, 126.225], ["M9", 330.150, 130.225],
  ["M9", 324.150, 118.225], ["M9", 324.150, 122.225], ["M9", 324.150, 126.225], ["M9", 324.150, 130.225],
  ["M9", 318.150, 118.225], ["M9", 318.150, 122.225], ["M9", 318.150, 126.225], ["M9", 318.150, 130.225],
  ["M9", 378.150, 68.225], ["M9", 378.150, 72.225], ["M9", 378.150, 76.225], ["M9", 378.150, 80.225],
  ["M9", 372.150, 68.225], ["M9", 372.150, 72.225], ["M9", 372.150, 76.225], ["M9", 372.150, 80.225],
  ["M9", 366.150, 68.225], ["M9", 366.150, 72.225], ["M9", 366.150, 76.225], ["M9", 366.150, 80.225],
  ["M9", 378.150, 168.225], ["M9", 378.150, 172.225], ["M9", 378.150, 176.225], ["M9", 378.150, 180.225],
  ["M9", 372.150, 168.225], ["M9", 372.150, 172.225], ["M9", 372.150, 176.225], ["M9", 372.150, 180.225],
  ["M9", 366.150, 168.225], ["M9", 366.150, 172.225], ["M9", 366.150, 176.225], ["M9", 366.150, 180.225],
]
sources.VSS = [
  ["M9", 27.150, 68.225], ["M9", 27.150, 72.225], ["M9", 27.150, 76.225], ["M9", 27.150, 80.225],
  ["M9", 21.150, 68.225], ["M9", 21.150, 72.225], ["M9", 21.150, 76.225], ["M9", 21.150, 80.225],
  ["M9", 15.150, 68.225], ["M9", 15.150, 72.225], ["M9", 15.150, 76.225], ["M9", 15.150, 80.225],
  ["M9", 27.150, 168.225], ["M9", 27.150, 172.225], ["M9", 27.150, 176.225], ["M9", 27.150, 180.225],
  ["M9", 21.150, 168.225], ["M9", 21.150, 172.225], ["M9", 21.150, 176.225], ["M9", 21.150, 180.225],
  ["M9", 15.150, 168.225], ["M9", 15.150, 172.225], ["M9", 15.150, 176.225], ["M9", 15.150, 180.225],
  ["M9", 81.150, 18.225], ["M9", 81.150, 22.225], ["M9", 81.150, 26.225], ["M9", 81.150, 30.225],
  ["M9", 75.150, 18.225], ["M9", 75.150, 22.225], ["M9", 75.150, 26.225], ["M9", 75.150, 30.225],
  ["M9", 69.150, 18.225], ["M9", 69.150, 22.225], ["M9", 69.150, 26.225], ["M9", 69.150, 30.225],
  ["M9", 81.150, 118.225], ["M9", 81.150, 122.225], ["M9", 81.150, 126.225], ["M9", 81.150, 130.225],
  ["M9", 75.150, 118.225], ["M9", 75.150, 122.225], ["M9", 75.150, 126.225], ["M9", 75.150, 130.225],
  ["M9", 69.150, 118.225], ["M9", 69.150, 122.225], ["M9", 69.150, 126.225], ["M9", 69.150, 130.225],
  ["M9", 129.150, 68.225], ["M9", 129.150, 72.225], ["M9", 129.150, 76.225], ["M9", 129.150, 80.225],
  ["M9", 123.150, 68.225], ["M9", 123.150, 72.225], ["M9", 123.150, 76.225], ["M9", 123.150, 80.225],
  ["M9", 117.150, 68.225], ["M9", 117.150, 72.225], ["M9", 117.150, 76.225], ["M9", 117.150, 80.225],
  ["M9", 129.150, 168.225], ["M9", 129.150, 172.225], ["M9", 129.150, 176.225], ["M9", 129.150, 180.225],
  ["M9", 123.150, 168.225], ["M9", 123.150, 172.225], ["M9", 123.150, 176.225], ["M9", 123.150, 180.225],
  ["M9", 117.150, 168.225], ["M9", 117.150, 172.225], ["M9", 117.150, 176.225], ["M9", 117.150, 180.225],
  ["M9", 177.150, 18.225], ["M9", 177.150, 22.225], ["M9", 177.150, 26.225], ["M9", 177.150, 30.225],
  ["M9", 171.150, 18.225], ["M9", 171.150, 22.225], ["M9", 171.150, 26.225], ["M9", 171.150, 30.225],
  ["M9", 165.150, 18.225], ["M9", 165.150, 22.225], ["M9", 165.150, 26.225], ["M9", 165.150, 30.225],
  ["M9", 177.150, 118.225], ["M9", 177.150, 122.225], ["M9", 177.150, 126.225], ["M9", 177.150, 130.225],
  ["M9", 171.150, 118.225], ["M9", 171.150, 122.225], ["M9", 171.150, 126.225], ["M9", 171.150, 130.225],
  ["M9", 165.150, 118.225], ["M9", 165.150, 122.225], ["M9", 165.150, 126.225], ["M9", 165.150, 130.225],
  ["M9", 231.150, 68.225], ["M9", 231.150, 72.225], ["M9", 231.150, 76.225], ["M9", 231.150, 80.225],
  ["M9", 225.150, 68.225], ["M9", 225.150, 72.225], ["M9", 225.150, 76.225], ["M9", 225.150, 80.225],
  ["M9", 219.150, 68.225], ["M9", 219.150, 72.225], ["M9", 219.150, 76.225], ["M9", 219.150, 80.225],
  ["M9", 231.150, 168.225], ["M9", 231.150, 172.225], ["M9", 231.150, 176.225], ["M9", 231.150, 180.225],
  ["M9", 225.150, 168.225], ["M9", 225.150, 172.225], ["M9", 225.150, 176.225], ["M9", 225.150, 180.225],
  ["M9", 219.150, 168.225], ["M9", 219.150, 172.225], ["M9", 219.150, 176.225], ["M9", 219.150, 180.225],
  ["M9", 279.150, 18.225], ["M9", 279.150, 22.225], ["M9", 279.150, 26.225], ["M9", 279.150, 30.225],
  ["M9", 273.150, 18.225], ["M9", 273.150, 22.225], ["M9", 273.150, 26.225], ["M9", 273.150, 30.225],
  ["M9", 267.150, 18.225], ["M9", 267.150, 22.225], ["M9", 267.150, 26.225], ["M9", 267.150, 30.225],
  ["M9", 279.150, 118.225], ["M9", 279.150, 122.225], ["M9", 279.150, 126.225], ["M9", 279.150, 130.225],
  ["M9", 273.150, 118.225], ["M9", 273.150, 122.225], ["M9", 273.150, 126.225], ["M9", 273.150, 130.225],
  ["M9", 267.150, 118.225], ["M9", 267.150, 122.225], ["M9", 267.150, 126.225], ["M9", 267.150, 130.225],
  ["M9", 327.150, 68.225], ["M9", 327.150, 72.225], ["M9", 327.150, 76.225], ["M9", 327.150, 80.225],
  ["M9", 321.150, 68.225], ["M9", 321.150, 72.225], ["M9", 321.150, 76.225], ["M9", 321.150, 80.225],
  ["M9", 315.150, 68.225], ["M9", 315.150, 72.225], ["M9", 315.150, 76.225], ["M9", 315.150, 80.225],
  ["M9", 327.150, 168.225], ["M9", 327.150, 172.225], ["M9", 327.150, 176.225], ["M9", 327.150, 180.225],
  ["M9", 321.150, 168.225], ["M9", 321.150, 172.225], ["M9", 321.150, 176.225], ["M9", 321.150, 180.225],
  ["M9", 315.150, 168.225], ["M9", 315.150, 172.225], ["M9", 315.150, 176.225], ["M9", 315.150, 180.225],
  ["M9", 381.150, 18.225], ["M9", 381.150, 22.225], ["M9", 381.150, 26.225], ["M9", 381.150, 30.225],
  ["M9", 375.150, 18.225], ["M9", 375.150, 22.225], ["M9", 375.150, 26.225], ["M9", 375.150, 30.225],
  ["M9", 369.150, 18.225], ["M9", 369.150, 22.225], ["M9", 369.150, 26.225], ["M9", 369.150, 30.225],
  ["M9", 381.150, 118.225], ["M9", 381.150, 122.225], ["M9", 381.150, 126.225], ["M9", 381.150, 130.225],
  ["M9", 375.150, 118.225], ["M9", 375.150, 122.225], ["M9", 375.150, 126.225], ["M9", 375.150, 130.225],
  ["M9", 369.150, 118.225], ["M9", 369.150, 122.225], ["M9", 369.150, 126.225], ["M9", 369.150, 130.225],
]
