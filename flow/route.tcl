# Detailed routing and fill

source flow/common.tcl
read_checkpoint 6_groute.odb
set block [ord::get_db_block]

# Route on M2 to M7
# M8 and M9 hold only the power mesh. The router takes the guides that global routing stored in
# the database.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(REPORT_DIR)/7_route_drc.rpt -verbose 1

# Fill the rows
# Fillers carry only the rails, so they go in after routing without touching a wire. Decap cells
# are left out because their M1 shapes can break spacing to the routed pins.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

# Count the router's markers
set markers 0
if {[file exists $::env(REPORT_DIR)/7_route_drc.rpt]} {
  set report [open $::env(REPORT_DIR)/7_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "route: $markers router markers"

write_checkpoint_files 7_route
puts "route: done"
