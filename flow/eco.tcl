# Repair on the routed database

# A second round starts from the first one's route with its own extraction, since the wires of
# the nets that a round changes are only estimated while it repairs.

source flow/common.tcl

# Read the route at both corners with its extracted wires
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $::env(RESULT_DIR)/$from.odb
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
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
proc slack_line {} {
  return "WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
}
puts "eco: routed [slack_line]"

# Note each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew, setup and hold
# The slew repair keeps 10% below the Liberty limit, since the route's extraction and sign-off's
# differ by a few picoseconds near it. The setup margin is a setting: a margin of 10 ps on the 2-lane
# layout ended 11.5 ps worse after extraction than none, because the larger repair moved more cells
# and its reroute lengthened the input-port paths.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(PSU_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin 0
detailed_placement
check_placement

# Free the wires of every net that touches a new, moved or resized cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, moved or resized; [dict size $touched] nets to route again"

# Route the freed nets
# A call that stops with markers left is followed by up to two more. Before each, the wires of the
# nets that the markers name are taken out too, so that the router can move them as well as the
# nets of the repair. The second round of the 2-lane layout stopped with 91 markers over the macro
# beside the centre, and with the chains in clock-leaf order 87 markers on M6 north of the centre
# stayed through three calls that went on from their own wires.
proc read_markers {file} {
  set count 0
  set names {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names [string map {\\ ""} $name]
    }
  }
  close $report
  return [list $count [lsort -unique $names]]
}
global_route -end_incremental -allow_congestion
set drc_file $::env(REPORT_DIR)/${to}_drc.rpt
file delete $drc_file
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1
  if {![file exists $drc_file]} {
    error "eco: the router wrote no marker report"
  }
  lassign [read_markers $drc_file] markers names
  puts "eco: router call $call left $markers markers"
  if {$markers == 0 || $call == 3} {
    break
  }
  set freed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
  puts "eco: freed the wires of $freed nets named by the markers"
}

# Fill again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

estimate_parasitics -global_routing
puts "eco: after repair, new wires estimated: [slack_line]"
write_checkpoint_files $to
puts "eco: done"
