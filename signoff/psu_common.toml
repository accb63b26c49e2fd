# Daegu-PSU sign-off settings shared by release 1.1 and its rank cap change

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

# Reserved inputs
[[allow]]
what = "unread_input"
names = ["ch_tuser[6]", "ch_tuser[7]"]
reason = "ch_tuser bits 7:6 are reserved and zero on the channel stream; the block reads no logic from them"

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

# Bump landings
# Each rail is fed at four points on every M9 strap of its net under each 16 um bump landing.
# They were written by the drop trial (make ir_trial, reports/power_sources.toml) for the outline
# frozen at RTL freeze, 365.58 x 182.79 um.
[power]
sources.VDD = [
  ["M9", 39.490, 10.395],
  ["M9", 39.490, 14.395],
  ["M9", 39.490, 18.395],
  ["M9", 39.490, 22.395],
  ["M9", 33.490, 10.395],
  ["M9", 33.490, 14.395],
  ["M9", 33.490, 18.395],
  ["M9", 33.490, 22.395],
  ["M9", 27.490, 10.395],
  ["M9", 27.490, 14.395],
  ["M9", 27.490, 18.395],
  ["M9", 27.490, 22.395],
  ["M9", 39.490, 110.395],
  ["M9", 39.490, 114.395],
  ["M9", 39.490, 118.395],
  ["M9", 39.490, 122.395],
  ["M9", 33.490, 110.395],
  ["M9", 33.490, 114.395],
  ["M9", 33.490, 118.395],
  ["M9", 33.490, 122.395],
  ["M9", 27.490, 110.395],
  ["M9", 27.490, 114.395],
  ["M9", 27.490, 118.395],
  ["M9", 27.490, 122.395],
  ["M9", 87.490, 60.395],
  ["M9", 87.490, 64.395],
  ["M9", 87.490, 68.395],
  ["M9", 87.490, 72.395],
  ["M9", 81.490, 60.395],
  ["M9", 81.490, 64.395],
  ["M9", 81.490, 68.395],
  ["M9", 81.490, 72.395],
  ["M9", 75.490, 60.395],
  ["M9", 75.490, 64.395],
  ["M9", 75.490, 68.395],
  ["M9", 75.490, 72.395],
  ["M9", 87.490, 160.395],
  ["M9", 87.490, 164.395],
  ["M9", 87.490, 168.395],
  ["M9", 87.490, 172.395],
  ["M9", 81.490, 160.395],
  ["M9", 81.490, 164.395],
  ["M9", 81.490, 168.395],
  ["M9", 81.490, 172.395],
  ["M9", 75.490, 160.395],
  ["M9", 75.490, 164.395],
  ["M9", 75.490, 168.395],
  ["M9", 75.490, 172.395],
  ["M9", 141.490, 10.395],
  ["M9", 141.490, 14.395],
  ["M9", 141.490, 18.395],
  ["M9", 141.490, 22.395],
  ["M9", 135.490, 10.395],
  ["M9", 135.490, 14.395],
  ["M9", 135.490, 18.395],
  ["M9", 135.490, 22.395],
  ["M9", 129.490, 10.395],
  ["M9", 129.490, 14.395],
  ["M9", 129.490, 18.395],
  ["M9", 129.490, 22.395],
  ["M9", 141.490, 110.395],
  ["M9", 141.490, 114.395],
  ["M9", 141.490, 118.395],
  ["M9", 141.490, 122.395],
  ["M9", 135.490, 110.395],
  ["M9", 135.490, 114.395],
  ["M9", 135.490, 118.395],
  ["M9", 135.490, 122.395],
  ["M9", 129.490, 110.395],
  ["M9", 129.490, 114.395],
  ["M9", 129.490, 118.395],
  ["M9", 129.490, 122.395],
  ["M9", 189.490, 60.395],
  ["M9", 189.490, 64.395],
  ["M9", 189.490, 68.395],
  ["M9", 189.490, 72.395],
  ["M9", 183.490, 60.395],
  ["M9", 183.490, 64.395],
  ["M9", 183.490, 68.395],
  ["M9", 183.490, 72.395],
  ["M9", 177.490, 60.395],
  ["M9", 177.490, 64.395],
  ["M9", 177.490, 68.395],
  ["M9", 177.490, 72.395],
  ["M9", 189.490, 160.395],
  ["M9", 189.490, 164.395],
  ["M9", 189.490, 168.395],
  ["M9", 189.490, 172.395],
  ["M9", 183.490, 160.395],
  ["M9", 183.490, 164.395],
  ["M9", 183.490, 168.395],
  ["M9", 183.490, 172.395],
  ["M9", 177.490, 160.395],
  ["M9", 177.490, 164.395],
  ["M9", 177.490, 168.395],
  ["M9", 177.490, 172.395],
  ["M9", 237.490, 10.395],
  ["M9", 237.490, 14.395],
  ["M9", 237.490, 18.395],
  ["M9", 237.490, 22.395],
  ["M9", 231.490, 10.395],
  ["M9", 231.490, 14.395],
  ["M9", 231.490, 18.395],
  ["M9", 231.490, 22.395],
  ["M9", 225.490, 10.395],
  ["M9", 225.490, 14.395],
  ["M9", 225.490, 18.395],
  ["M9", 225.490, 22.395],
  ["M9", 237.490, 110.395],
  ["M9", 237.490, 114.395],
  ["M9", 237.490, 118.395],
  ["M9", 237.490, 122.395],
  ["M9", 231.490, 110.395],
  ["M9", 231.490, 114.395],
  ["M9", 231.490, 118.395],
  ["M9", 231.490, 122.395],
  ["M9", 225.490, 110.395],
  ["M9", 225.490, 114.395],
  ["M9", 225.490, 118.395],
  ["M9", 225.490, 122.395],
  ["M9", 291.490, 60.395],
  ["M9", 291.490, 64.395],
  ["M9", 291.490, 68.395],
  ["M9", 291.490, 72.395],
  ["M9", 285.490, 60.395],
  ["M9", 285.490, 64.395],
  ["M9", 285.490, 68.395],
  ["M9", 285.490, 72.395],
  ["M9", 279.490, 60.395],
  ["M9", 279.490, 64.395],
  ["M9", 279.490, 68.395],
  ["M9", 279.490, 72.395],
  ["M9", 291.490, 160.395],
  ["M9", 291.490, 164.395],
  ["M9", 291.490, 168.395],
  ["M9", 291.490, 172.395],
  ["M9", 285.490, 160.395],
  ["M9", 285.490, 164.395],
  ["M9", 285.490, 168.395],
  ["M9", 285.490, 172.395],
  ["M9", 279.490, 160.395],
  ["M9", 279.490, 164.395],
  ["M9", 279.490, 168.395],
  ["M9", 279.490, 172.395],
  ["M9", 339.490, 10.395],
  ["M9", 339.490, 14.395],
  ["M9", 339.490, 18.395],
  ["M9", 339.490, 22.395],
  ["M9", 333.490, 10.395],
  ["M9", 333.490, 14.395],
  ["M9", 333.490, 18.395],
  ["M9", 333.490, 22.395],
  ["M9", 327.490, 10.395],
  ["M9", 327.490, 14.395],
  ["M9", 327.490, 18.395],
  ["M9", 327.490, 22.395],
  ["M9", 339.490, 110.395],
  ["M9", 339.490, 114.395],
  ["M9", 339.490, 118.395],
  ["M9", 339.490, 122.395],
  ["M9", 333.490, 110.395],
  ["M9", 333.490, 114.395],
  ["M9", 333.490, 118.395],
  ["M9", 333.490, 122.395],
  ["M9", 327.490, 110.395],
  ["M9", 327.490, 114.395],
  ["M9", 327.490, 118.395],
  ["M9", 327.490, 122.395],
]
sources.VSS = [
  ["M9", 36.490, 60.395],
  ["M9", 36.490, 64.395],
  ["M9", 36.490, 68.395],
  ["M9", 36.490, 72.395],
  ["M9", 30.490, 60.395],
  ["M9", 30.490, 64.395],
  ["M9", 30.490, 68.395],
  ["M9", 30.490, 72.395],
  ["M9", 24.490, 60.395],
  ["M9", 24.490, 64.395],
  ["M9", 24.490, 68.395],
  ["M9", 24.490, 72.395],
  ["M9", 36.490, 160.395],
  ["M9", 36.490, 164.395],
  ["M9", 36.490, 168.395],
  ["M9", 36.490, 172.395],
  ["M9", 30.490, 160.395],
  ["M9", 30.490, 164.395],
  ["M9", 30.490, 168.395],
  ["M9", 30.490, 172.395],
  ["M9", 24.490, 160.395],
  ["M9", 24.490, 164.395],
  ["M9", 24.490, 168.395],
  ["M9", 24.490, 172.395],
  ["M9", 90.490, 10.395],
  ["M9", 90.490, 14.395],
  ["M9", 90.490, 18.395],
  ["M9", 90.490, 22.395],
  ["M9", 84.490, 10.395],
  ["M9", 84.490, 14.395],
  ["M9", 84.490, 18.395],
  ["M9", 84.490, 22.395],
  ["M9", 78.490, 10.395],
  ["M9", 78.490, 14.395],
  ["M9", 78.490, 18.395],
  ["M9", 78.490, 22.395],
  ["M9", 90.490, 110.395],
  ["M9", 90.490, 114.395],
  ["M9", 90.490, 118.395],
  ["M9", 90.490, 122.395],
  ["M9", 84.490, 110.395],
  ["M9", 84.490, 114.395],
  ["M9", 84.490, 118.395],
  ["M9", 84.490, 122.395],
  ["M9", 78.490, 110.395],
  ["M9", 78.490, 114.395],
  ["M9", 78.490, 118.395],
  ["M9", 78.490, 122.395],
  ["M9", 138.490, 60.395],
  ["M9", 138.490, 64.395],
  ["M9", 138.490, 68.395],
  ["M9", 138.490, 72.395],
  ["M9", 132.490, 60.395],
  ["M9", 132.490, 64.395],
  ["M9", 132.490, 68.395],
  ["M9", 132.490, 72.395],
  ["M9", 126.490, 60.395],
  ["M9", 126.490, 64.395],
  ["M9", 126.490, 68.395],
  ["M9", 126.490, 72.395],
  ["M9", 138.490, 160.395],
  ["M9", 138.490, 164.395],
  ["M9", 138.490, 168.395],
  ["M9", 138.490, 172.395],
  ["M9", 132.490, 160.395],
  ["M9", 132.490, 164.395],
  ["M9", 132.490, 168.395],
  ["M9", 132.490, 172.395],
  ["M9", 126.490, 160.395],
  ["M9", 126.490, 164.395],
  ["M9", 126.490, 168.395],
  ["M9", 126.490, 172.395],
  ["M9", 186.490, 10.395],
  ["M9", 186.490, 14.395],
  ["M9", 186.490, 18.395],
  ["M9", 186.490, 22.395],
  ["M9", 180.490, 10.395],
  ["M9", 180.490, 14.395],
  ["M9", 180.490, 18.395],
  ["M9", 180.490, 22.395],
  ["M9", 174.490, 10.395],
  ["M9", 174.490, 14.395],
  ["M9", 174.490, 18.395],
  ["M9", 174.490, 22.395],
  ["M9", 186.490, 110.395],
  ["M9", 186.490, 114.395],
  ["M9", 186.490, 118.395],
  ["M9", 186.490, 122.395],
  ["M9", 180.490, 110.395],
  ["M9", 180.490, 114.395],
  ["M9", 180.490, 118.395],
  ["M9", 180.490, 122.395],
  ["M9", 174.490, 110.395],
  ["M9", 174.490, 114.395],
  ["M9", 174.490, 118.395],
  ["M9", 174.490, 122.395],
  ["M9", 240.490, 60.395],
  ["M9", 240.490, 64.395],
  ["M9", 240.490, 68.395],
  ["M9", 240.490, 72.395],
  ["M9", 234.490, 60.395],
  ["M9", 234.490, 64.395],
  ["M9", 234.490, 68.395],
  ["M9", 234.490, 72.395],
  ["M9", 228.490, 60.395],
  ["M9", 228.490, 64.395],
  ["M9", 228.490, 68.395],
  ["M9", 228.490, 72.395],
  ["M9", 240.490, 160.395],
  ["M9", 240.490, 164.395],
  ["M9", 240.490, 168.395],
  ["M9", 240.490, 172.395],
  ["M9", 234.490, 160.395],
  ["M9", 234.490, 164.395],
  ["M9", 234.490, 168.395],
  ["M9", 234.490, 172.395],
  ["M9", 228.490, 160.395],
  ["M9", 228.490, 164.395],
  ["M9", 228.490, 168.395],
  ["M9", 228.490, 172.395],
  ["M9", 288.490, 10.395],
  ["M9", 288.490, 14.395],
  ["M9", 288.490, 18.395],
  ["M9", 288.490, 22.395],
  ["M9", 282.490, 10.395],
  ["M9", 282.490, 14.395],
  ["M9", 282.490, 18.395],
  ["M9", 282.490, 22.395],
  ["M9", 276.490, 10.395],
  ["M9", 276.490, 14.395],
  ["M9", 276.490, 18.395],
  ["M9", 276.490, 22.395],
  ["M9", 288.490, 110.395],
  ["M9", 288.490, 114.395],
  ["M9", 288.490, 118.395],
  ["M9", 288.490, 122.395],
  ["M9", 282.490, 110.395],
  ["M9", 282.490, 114.395],
  ["M9", 282.490, 118.395],
  ["M9", 282.490, 122.395],
  ["M9", 276.490, 110.395],
  ["M9", 276.490, 114.395],
  ["M9", 276.490, 118.395],
  ["M9", 276.490, 122.395],
  ["M9", 336.490, 60.395],
  ["M9", 336.490, 64.395],
  ["M9", 336.490, 68.395],
  ["M9", 336.490, 72.395],
  ["M9", 330.490, 60.395],
  ["M9", 330.490, 64.395],
  ["M9", 330.490, 68.395],
  ["M9", 330.490, 72.395],
  ["M9", 324.490, 60.395],
  ["M9", 324.490, 64.395],
  ["M9", 324.490, 68.395],
  ["M9", 324.490, 72.395],
  ["M9", 336.490, 160.395],
  ["M9", 336.490, 164.395],
  ["M9", 336.490, 168.395],
  ["M9", 336.490, 172.395],
  ["M9", 330.490, 160.395],
  ["M9", 330.490, 164.395],
  ["M9", 330.490, 168.395],
  ["M9", 330.490, 172.395],
  ["M9", 324.490, 160.395],
  ["M9", 324.490, 164.395],
  ["M9", 324.490, 168.395],
  ["M9", 324.490, 172.395],
]
