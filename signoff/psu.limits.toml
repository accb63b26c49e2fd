# Daegu-PSU sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 80,000
cells = 160000

[limits]
# 3% at 1.25 times the peak workload's power, as a drop at that power itself
ir_drop_pct = 2.4

[power]
# Peak workload in the functional mode
mode = "func"

[routing]
# M8 and M9 carry power only
top_layer = "M7"

# Core clock in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Core clock at speed
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

# TAP clock, asynchronous to the core clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

# Pass-through bus
[[timing.port]]
name = ["ant_in_*", "ant_out_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Channel input
[[timing.port]]
name = ["ch_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.410]

# Result output
[[timing.port]]
name = ["res_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Scan ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# TAP ports
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 30]
output_pct = [0, 30]

# Every other port and mode, with drivers and loads
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: 24,576 / LANES cycles a UE, 12,288 at 2 lanes
[[goal]]
figure = "bench_ue_cycles"
max = 12288

# Outline frozen with the RTL at 2 lanes: 365.58 x 182.79 um
[[goal]]
figure = "die_area_um2"
max = 66825
