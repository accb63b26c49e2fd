# Daegu-PSU sign-off configuration

include = "signoff/psu.limits.toml"
design = "design.json"

# A flat block of about 120,000 placed cells: every tool gets three times its usual time
patience = 3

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
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and ordered by clock leaf after the clock tree"

# Reserved inputs
[[allow]]
what = "unread_input"
names = ["ch_tuser[6]", "ch_tuser[7]"]
reason = "ch_tuser bits 7:6 are reserved and zero on the channel stream; the block reads no logic from them"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer; the run synchronizer takes it as its clear, and test_mode alone lets the pin past the synchronizer"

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
# frozen at RTL freeze, 400.14 x 200.07 um.
[power]
sources.VDD = [
  ["M9", 31.770, 19.035],
  ["M9", 31.770, 23.035],
  ["M9", 31.770, 27.035],
  ["M9", 31.770, 31.035],
  ["M9", 25.770, 19.035],
  ["M9", 25.770, 23.035],
  ["M9", 25.770, 27.035],
  ["M9", 25.770, 31.035],
  ["M9", 19.770, 19.035],
  ["M9", 19.770, 23.035],
  ["M9", 19.770, 27.035],
  ["M9", 19.770, 31.035],
  ["M9", 31.770, 119.035],
  ["M9", 31.770, 123.035],
  ["M9", 31.770, 127.035],
  ["M9", 31.770, 131.035],
  ["M9", 25.770, 119.035],
  ["M9", 25.770, 123.035],
  ["M9", 25.770, 127.035],
  ["M9", 25.770, 131.035],
  ["M9", 19.770, 119.035],
  ["M9", 19.770, 123.035],
  ["M9", 19.770, 127.035],
  ["M9", 19.770, 131.035],
  ["M9", 79.770, 69.035],
  ["M9", 79.770, 73.035],
  ["M9", 79.770, 77.035],
  ["M9", 79.770, 81.035],
  ["M9", 73.770, 69.035],
  ["M9", 73.770, 73.035],
  ["M9", 73.770, 77.035],
  ["M9", 73.770, 81.035],
  ["M9", 67.770, 69.035],
  ["M9", 67.770, 73.035],
  ["M9", 67.770, 77.035],
  ["M9", 67.770, 81.035],
  ["M9", 79.770, 169.035],
  ["M9", 79.770, 173.035],
  ["M9", 79.770, 177.035],
  ["M9", 79.770, 181.035],
  ["M9", 73.770, 169.035],
  ["M9", 73.770, 173.035],
  ["M9", 73.770, 177.035],
  ["M9", 73.770, 181.035],
  ["M9", 67.770, 169.035],
  ["M9", 67.770, 173.035],
  ["M9", 67.770, 177.035],
  ["M9", 67.770, 181.035],
  ["M9", 133.770, 19.035],
  ["M9", 133.770, 23.035],
  ["M9", 133.770, 27.035],
  ["M9", 133.770, 31.035],
  ["M9", 127.770, 19.035],
  ["M9", 127.770, 23.035],
  ["M9", 127.770, 27.035],
  ["M9", 127.770, 31.035],
  ["M9", 121.770, 19.035],
  ["M9", 121.770, 23.035],
  ["M9", 121.770, 27.035],
  ["M9", 121.770, 31.035],
  ["M9", 133.770, 119.035],
  ["M9", 133.770, 123.035],
  ["M9", 133.770, 127.035],
  ["M9", 133.770, 131.035],
  ["M9", 127.770, 119.035],
  ["M9", 127.770, 123.035],
  ["M9", 127.770, 127.035],
  ["M9", 127.770, 131.035],
  ["M9", 121.770, 119.035],
  ["M9", 121.770, 123.035],
  ["M9", 121.770, 127.035],
  ["M9", 121.770, 131.035],
  ["M9", 181.770, 69.035],
  ["M9", 181.770, 73.035],
  ["M9", 181.770, 77.035],
  ["M9", 181.770, 81.035],
  ["M9", 175.770, 69.035],
  ["M9", 175.770, 73.035],
  ["M9", 175.770, 77.035],
  ["M9", 175.770, 81.035],
  ["M9", 169.770, 69.035],
  ["M9", 169.770, 73.035],
  ["M9", 169.770, 77.035],
  ["M9", 169.770, 81.035],
  ["M9", 181.770, 169.035],
  ["M9", 181.770, 173.035],
  ["M9", 181.770, 177.035],
  ["M9", 181.770, 181.035],
  ["M9", 175.770, 169.035],
  ["M9", 175.770, 173.035],
  ["M9", 175.770, 177.035],
  ["M9", 175.770, 181.035],
  ["M9", 169.770, 169.035],
  ["M9", 169.770, 173.035],
  ["M9", 169.770, 177.035],
  ["M9", 169.770, 181.035],
  ["M9", 229.770, 19.035],
  ["M9", 229.770, 23.035],
  ["M9", 229.770, 27.035],
  ["M9", 229.770, 31.035],
  ["M9", 223.770, 19.035],
  ["M9", 223.770, 23.035],
  ["M9", 223.770, 27.035],
  ["M9", 223.770, 31.035],
  ["M9", 217.770, 19.035],
  ["M9", 217.770, 23.035],
  ["M9", 217.770, 27.035],
  ["M9", 217.770, 31.035],
  ["M9", 229.770, 119.035],
  ["M9", 229.770, 123.035],
  ["M9", 229.770, 127.035],
  ["M9", 229.770, 131.035],
  ["M9", 223.770, 119.035],
  ["M9", 223.770, 123.035],
  ["M9", 223.770, 127.035],
  ["M9", 223.770, 131.035],
  ["M9", 217.770, 119.035],
  ["M9", 217.770, 123.035],
  ["M9", 217.770, 127.035],
  ["M9", 217.770, 131.035],
  ["M9", 283.770, 69.035],
  ["M9", 283.770, 73.035],
  ["M9", 283.770, 77.035],
  ["M9", 283.770, 81.035],
  ["M9", 277.770, 69.035],
  ["M9", 277.770, 73.035],
  ["M9", 277.770, 77.035],
  ["M9", 277.770, 81.035],
  ["M9", 271.770, 69.035],
  ["M9", 271.770, 73.035],
  ["M9", 271.770, 77.035],
  ["M9", 271.770, 81.035],
  ["M9", 283.770, 169.035],
  ["M9", 283.770, 173.035],
  ["M9", 283.770, 177.035],
  ["M9", 283.770, 181.035],
  ["M9", 277.770, 169.035],
  ["M9", 277.770, 173.035],
  ["M9", 277.770, 177.035],
  ["M9", 277.770, 181.035],
  ["M9", 271.770, 169.035],
  ["M9", 271.770, 173.035],
  ["M9", 271.770, 177.035],
  ["M9", 271.770, 181.035],
  ["M9", 331.770, 19.035],
  ["M9", 331.770, 23.035],
  ["M9", 331.770, 27.035],
  ["M9", 331.770, 31.035],
  ["M9", 325.770, 19.035],
  ["M9", 325.770, 23.035],
  ["M9", 325.770, 27.035],
  ["M9", 325.770, 31.035],
  ["M9", 319.770, 19.035],
  ["M9", 319.770, 23.035],
  ["M9", 319.770, 27.035],
  ["M9", 319.770, 31.035],
  ["M9", 331.770, 119.035],
  ["M9", 331.770, 123.035],
  ["M9", 331.770, 127.035],
  ["M9", 331.770, 131.035],
  ["M9", 325.770, 119.035],
  ["M9", 325.770, 123.035],
  ["M9", 325.770, 127.035],
  ["M9", 325.770, 131.035],
  ["M9", 319.770, 119.035],
  ["M9", 319.770, 123.035],
  ["M9", 319.770, 127.035],
  ["M9", 319.770, 131.035],
  ["M9", 379.770, 69.035],
  ["M9", 379.770, 73.035],
  ["M9", 379.770, 77.035],
  ["M9", 379.770, 81.035],
  ["M9", 373.770, 69.035],
  ["M9", 373.770, 73.035],
  ["M9", 373.770, 77.035],
  ["M9", 373.770, 81.035],
  ["M9", 367.770, 69.035],
  ["M9", 367.770, 73.035],
  ["M9", 367.770, 77.035],
  ["M9", 367.770, 81.035],
  ["M9", 379.770, 169.035],
  ["M9", 379.770, 173.035],
  ["M9", 379.770, 177.035],
  ["M9", 379.770, 181.035],
  ["M9", 373.770, 169.035],
  ["M9", 373.770, 173.035],
  ["M9", 373.770, 177.035],
  ["M9", 373.770, 181.035],
  ["M9", 367.770, 169.035],
  ["M9", 367.770, 173.035],
  ["M9", 367.770, 177.035],
  ["M9", 367.770, 181.035],
]
sources.VSS = [
  ["M9", 28.770, 69.035],
  ["M9", 28.770, 73.035],
  ["M9", 28.770, 77.035],
  ["M9", 28.770, 81.035],
  ["M9", 22.770, 69.035],
  ["M9", 22.770, 73.035],
  ["M9", 22.770, 77.035],
  ["M9", 22.770, 81.035],
  ["M9", 16.770, 69.035],
  ["M9", 16.770, 73.035],
  ["M9", 16.770, 77.035],
  ["M9", 16.770, 81.035],
  ["M9", 28.770, 169.035],
  ["M9", 28.770, 173.035],
  ["M9", 28.770, 177.035],
  ["M9", 28.770, 181.035],
  ["M9", 22.770, 169.035],
  ["M9", 22.770, 173.035],
  ["M9", 22.770, 177.035],
  ["M9", 22.770, 181.035],
  ["M9", 16.770, 169.035],
  ["M9", 16.770, 173.035],
  ["M9", 16.770, 177.035],
  ["M9", 16.770, 181.035],
  ["M9", 82.770, 19.035],
  ["M9", 82.770, 23.035],
  ["M9", 82.770, 27.035],
  ["M9", 82.770, 31.035],
  ["M9", 76.770, 19.035],
  ["M9", 76.770, 23.035],
  ["M9", 76.770, 27.035],
  ["M9", 76.770, 31.035],
  ["M9", 70.770, 19.035],
  ["M9", 70.770, 23.035],
  ["M9", 70.770, 27.035],
  ["M9", 70.770, 31.035],
  ["M9", 82.770, 119.035],
  ["M9", 82.770, 123.035],
  ["M9", 82.770, 127.035],
  ["M9", 82.770, 131.035],
  ["M9", 76.770, 119.035],
  ["M9", 76.770, 123.035],
  ["M9", 76.770, 127.035],
  ["M9", 76.770, 131.035],
  ["M9", 70.770, 119.035],
  ["M9", 70.770, 123.035],
  ["M9", 70.770, 127.035],
  ["M9", 70.770, 131.035],
  ["M9", 130.770, 69.035],
  ["M9", 130.770, 73.035],
  ["M9", 130.770, 77.035],
  ["M9", 130.770, 81.035],
  ["M9", 124.770, 69.035],
  ["M9", 124.770, 73.035],
  ["M9", 124.770, 77.035],
  ["M9", 124.770, 81.035],
  ["M9", 118.770, 69.035],
  ["M9", 118.770, 73.035],
  ["M9", 118.770, 77.035],
  ["M9", 118.770, 81.035],
  ["M9", 130.770, 169.035],
  ["M9", 130.770, 173.035],
  ["M9", 130.770, 177.035],
  ["M9", 130.770, 181.035],
  ["M9", 124.770, 169.035],
  ["M9", 124.770, 173.035],
  ["M9", 124.770, 177.035],
  ["M9", 124.770, 181.035],
  ["M9", 118.770, 169.035],
  ["M9", 118.770, 173.035],
  ["M9", 118.770, 177.035],
  ["M9", 118.770, 181.035],
  ["M9", 178.770, 19.035],
  ["M9", 178.770, 23.035],
  ["M9", 178.770, 27.035],
  ["M9", 178.770, 31.035],
  ["M9", 172.770, 19.035],
  ["M9", 172.770, 23.035],
  ["M9", 172.770, 27.035],
  ["M9", 172.770, 31.035],
  ["M9", 166.770, 19.035],
  ["M9", 166.770, 23.035],
  ["M9", 166.770, 27.035],
  ["M9", 166.770, 31.035],
  ["M9", 178.770, 119.035],
  ["M9", 178.770, 123.035],
  ["M9", 178.770, 127.035],
  ["M9", 178.770, 131.035],
  ["M9", 172.770, 119.035],
  ["M9", 172.770, 123.035],
  ["M9", 172.770, 127.035],
  ["M9", 172.770, 131.035],
  ["M9", 166.770, 119.035],
  ["M9", 166.770, 123.035],
  ["M9", 166.770, 127.035],
  ["M9", 166.770, 131.035],
  ["M9", 232.770, 69.035],
  ["M9", 232.770, 73.035],
  ["M9", 232.770, 77.035],
  ["M9", 232.770, 81.035],
  ["M9", 226.770, 69.035],
  ["M9", 226.770, 73.035],
  ["M9", 226.770, 77.035],
  ["M9", 226.770, 81.035],
  ["M9", 220.770, 69.035],
  ["M9", 220.770, 73.035],
  ["M9", 220.770, 77.035],
  ["M9", 220.770, 81.035],
  ["M9", 232.770, 169.035],
  ["M9", 232.770, 173.035],
  ["M9", 232.770, 177.035],
  ["M9", 232.770, 181.035],
  ["M9", 226.770, 169.035],
  ["M9", 226.770, 173.035],
  ["M9", 226.770, 177.035],
  ["M9", 226.770, 181.035],
  ["M9", 220.770, 169.035],
  ["M9", 220.770, 173.035],
  ["M9", 220.770, 177.035],
  ["M9", 220.770, 181.035],
  ["M9", 280.770, 19.035],
  ["M9", 280.770, 23.035],
  ["M9", 280.770, 27.035],
  ["M9", 280.770, 31.035],
  ["M9", 274.770, 19.035],
  ["M9", 274.770, 23.035],
  ["M9", 274.770, 27.035],
  ["M9", 274.770, 31.035],
  ["M9", 268.770, 19.035],
  ["M9", 268.770, 23.035],
  ["M9", 268.770, 27.035],
  ["M9", 268.770, 31.035],
  ["M9", 280.770, 119.035],
  ["M9", 280.770, 123.035],
  ["M9", 280.770, 127.035],
  ["M9", 280.770, 131.035],
  ["M9", 274.770, 119.035],
  ["M9", 274.770, 123.035],
  ["M9", 274.770, 127.035],
  ["M9", 274.770, 131.035],
  ["M9", 268.770, 119.035],
  ["M9", 268.770, 123.035],
  ["M9", 268.770, 127.035],
  ["M9", 268.770, 131.035],
  ["M9", 328.770, 69.035],
  ["M9", 328.770, 73.035],
  ["M9", 328.770, 77.035],
  ["M9", 328.770, 81.035],
  ["M9", 322.770, 69.035],
  ["M9", 322.770, 73.035],
  ["M9", 322.770, 77.035],
  ["M9", 322.770, 81.035],
  ["M9", 316.770, 69.035],
  ["M9", 316.770, 73.035],
  ["M9", 316.770, 77.035],
  ["M9", 316.770, 81.035],
  ["M9", 328.770, 169.035],
  ["M9", 328.770, 173.035],
  ["M9", 328.770, 177.035],
  ["M9", 328.770, 181.035],
  ["M9", 322.770, 169.035],
  ["M9", 322.770, 173.035],
  ["M9", 322.770, 177.035],
  ["M9", 322.770, 181.035],
  ["M9", 316.770, 169.035],
  ["M9", 316.770, 173.035],
  ["M9", 316.770, 177.035],
  ["M9", 316.770, 181.035],
  ["M9", 382.770, 19.035],
  ["M9", 382.770, 23.035],
  ["M9", 382.770, 27.035],
  ["M9", 382.770, 31.035],
  ["M9", 376.770, 19.035],
  ["M9", 376.770, 23.035],
  ["M9", 376.770, 27.035],
  ["M9", 376.770, 31.035],
  ["M9", 370.770, 19.035],
  ["M9", 370.770, 23.035],
  ["M9", 370.770, 27.035],
  ["M9", 370.770, 31.035],
  ["M9", 382.770, 119.035],
  ["M9", 382.770, 123.035],
  ["M9", 382.770, 127.035],
  ["M9", 382.770, 131.035],
  ["M9", 376.770, 119.035],
  ["M9", 376.770, 123.035],
  ["M9", 376.770, 127.035],
  ["M9", 376.770, 131.035],
  ["M9", 370.770, 119.035],
  ["M9", 370.770, 123.035],
  ["M9", 370.770, 127.035],
  ["M9", 370.770, 131.035],
]
