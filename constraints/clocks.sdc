# Clocks

# Core clock
# The tester shifts at 100 MHz on the same pin, so the shift mode sets a 10 ns period.
if {![info exists psu_mode]} {
  set psu_mode func
}
if {$psu_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 813.8
}
create_clock -name clk -period $clk_period [get_ports clk]

# TAP clock
create_clock -name tck -period 20000.0 [get_ports tck]

# Clock transition
# The tree is built to 60 ps at the clock pins at TT. Its slew at SS is 1.16 to 1.52 times that at
# TT, the least on long leaf wires, so 70 ps at SS holds those wires to the typical figure.
set clock_slew_limit 70.0
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# Margins
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays take 10% either way and its setup and hold
# checks both grow by 10%.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
