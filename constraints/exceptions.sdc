# Exceptions

# Clock crossings
# clk and tck are asynchronous. The MBIST run bit and done flag pass through two-flop synchronizers,
# and the fail bits are read as data once the synchronized done is seen, so each crossing needs only
# a bound on its wire and gate delay. One core period keeps the fail bits well inside the two tck
# cycles that the done flag takes.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Asynchronous resets
# rst_n and trst_n assert at any time and are released through synchronizers or with TMS held high,
# so removal against the clock is not a real check.
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Find the mean register clock arrival, 0 before the tree
# The input delay of rst_n counts from a register near that mean, and a maximum delay drops only the
# clock latency at its end, so each bound from rst_n below adds the mean to stay the same length
# before and after the tree. A layout session with both corners loaded takes the slow corner's mean,
# where setup binds.
if {[catch {mean_clock_arrival clk} reset_latency]} {
  set reset_latency [mean_clock_arrival clk slow]
}

# rst_n asserts through the asynchronous clear of the reset synchronizer and is held for several core
# periods, so its assertion need only reach every register within about one period. The bound counts
# the 410 ps budget at the pin and the mean clock arrival.
set_max_delay [expr {1220.0 + $reset_latency}] -ignore_clock_latency -from [get_ports rst_n]
# trst_n clears the TAP asynchronously and is released with TMS high, so it need only reach every TAP
# register within half a tck period, ahead of the falling edge that updates the run bit and TDO.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports trst_n]

# ch_tready and res_tvalid fall as soon as rst_n falls, through the asynchronous clear of the reset
# synchronizer's second stage, so that no handshake completes on the first edge after rst_n falls.
# The timer follows no path through a clear pin, so the two parts are bounded apart: rst_n to the
# clear by the bound above, and the second stage to both ports as a register-to-output path with
# the 410 ps budget. The reset runs of the testbench check that no handshake completes while rst_n
# is low.
