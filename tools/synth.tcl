# Synthesis of psu

set top $::env(DESIGN_TOP)
set output $::env(SYNTH_NETLIST)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the slow corner, macro last
# The first library sets the time unit (ps). LVT carries the registers and most logic, and SLVT is offered
# for the late paths at a leakage price that keeps it under a quarter of the cells.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Bar cells
# DFFHQx4 has no scan twin, and the x1p and xp cells have pins that the router reaches badly.
set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC_* DFFL* DHL* DLL*}

# Keep registers
# Every register of the RTL stays under its own name and polarity, so that the RTL check and the
# equivalence check pair them, and instantiated clock gates stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read the design
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leakage price for SLVT
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

# Gate the clocks of enabled registers
# Sets of fewer than 32 bits keep their multiplexers. Below 32 the sets split into many small gates
# (682 at 24 bits, 1,019 at 16) for no fewer cells, and above it 430 bits go back to multiplexers.
# A set of 32 flops loads an ICGx1 with about 15 fF of clock pins against its 46 fF limit, so most
# gates drive their flops without a buffer of their own and the enable keeps its timing.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

set_thread_count $::env(THREADS)
synthesize -effort medium -stages $report_dir/stages

# Reports
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 10 > $report_dir/paths.rpt
write_register_record $report_dir/registers.tsv
write_hints $report_dir/hints
write_netlist $output
