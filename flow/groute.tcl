# Global routing trial

source flow/common.tcl

# Read the clock tree at both corners
read_db $::env(RESULT_DIR)/5_cts.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep signals on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 carry the power mesh.
set_routing_layers -signal M2-M7 -clock M5-M7

# Derate layer capacity
# M2 and M3 keep tracks back for the pin access of dense rows, and M4, M5 and M7 for the vias that
# signals drop to the cells and the enclosures around the supply via stacks. M6 keeps none back. Its
# straps and the via stacks through it are obstructions in the database, which the router already
# takes off, and no cell pin lies on it. M6 is the one horizontal layer over the macros, and with
# 0.3 kept back the router ran 32,000 tracks over on it while the detailed router then routed clean.
foreach {layer share} $::env(PSU_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}

# Route
global_route -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion.rpt -allow_congestion -verbose

# Time with route parasitics
# The SDC is read again so that the port budgets and the rst_n bounds take the mean register latency
# with the route's wires.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
puts "groute: before repair WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

# Repair on the routed wires
# Long wires that placement estimated short get buffers here, and the cells that repair adds or
# resizes are routed again incrementally. Hold keeps the tree stage's margin: a margin of 5 ps here
# put 3,152 hold buffers into run 25, most of them on ends that already met hold.
set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
set block [ord::get_db_block]
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin $::env(PSU_HOLD_MARGIN_EARLY)
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/6_groute_congestion_repair.rpt
connect_supplies
check_placement
estimate_parasitics -global_routing
puts "groute: repair added [expr {[llength [$block getInsts]] - $before}] cells"
set slack_file $::env(REPORT_DIR)/6_groute_slack.rpt
set report [open $slack_file w]
foreach kind {max min} corner {slow fast} {
  set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "worst %s slack at %s: %.1f ps" $kind $corner [get_property $path_end slack]]
}
close $report
report_tns -digits 1 >> $slack_file
set worst [open $::env(REPORT_DIR)/6_groute_worst.rpt w]
foreach kind {max min} corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%s %s %8.1f ps  %s  from  %s" $kind $corner [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $worst
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/6_groute_paths.rpt
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -digits 1 >> $slack_file
  report_clock_skew -clock clk -corner $corner -digits 1 >> $slack_file
}
puts "groute: WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

write_guides $::env(RESULT_DIR)/6_groute.guide
write_checkpoint_files 6_groute
puts "groute: done"
