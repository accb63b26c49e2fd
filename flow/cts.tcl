# Clock tree and repair

source flow/common.tcl

# Read the placement at both corners
read_db $::env(RESULT_DIR)/4_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is for the lowest layers. The tree is routed on M5 and
# above, where the wire has 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off their gates
# The tree builder would put the 24 macros on a tree of their own and clock them late against the
# flops in their channels. Each macro is hung back on its gate once the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off their gates"

# Build the register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $::env(PSU_CTS_SKEW) -apply_ndr root_only

# Propagate the tree and time the ports against it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Hang the SRAM clocks back on their gates
# Each gate drives one macro pin through a wire along the channel, which an ICGx1 takes about 190 ps
# to charge at the slow corner, so the gate becomes an ICGx4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates {}
foreach entry $sram_clocks {
  lassign $entry inst net
  [$inst findITerm clk] connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  $gate swapMaster $gate_master
  lappend sram_gates [list $inst $gate]
}
estimate_parasitics -placement

# Worst hold slack at a macro's inputs, fast corner
proc macro_hold_slack {inst} {
  set name [string map {\\ \\\\} [$inst getName]]
  set pins [get_pins -filter "direction == input" $name/*]
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Clock the macros early for their hold
# The gate's own delay (80 to 110 ps at the fast corner) makes a macro on a leaf later than the flops
# of its channel. Each macro that misses the hold margin at the fast corner has its gate moved to the
# nearest clk tree buffer that is early enough, so that the wire stays short and the upper tree keeps
# its balance. The flop-to-macro paths are short, so the setup that they give up is spare, and the
# read paths gain it.
set hold_aim $::env(PSU_SRAM_HOLD_MARGIN)
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  foreach entry $sram_gates {
    lassign $entry inst gate
    set slack [macro_hold_slack $inst]
    if {$slack >= $hold_aim} {
      continue
    }
    set gate_name [string map {\\ \\\\} [$gate getName]]
    set clock_arrival [get_property [get_pins $gate_name/CLK] arrival_min_rise]
    set latest [expr {$clock_arrival - ($hold_aim - $slack)}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance 1e12
    foreach buffer $tree_buffers {
      set arrival [get_property [get_pins [$buffer getName]/Y] arrival_min_rise]
      if {$arrival > $latest || $arrival < $latest - 20.0} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "cts: no tree buffer is early enough for [$inst getName]"
      continue
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: round $round moved $moved macro gates to earlier tree buffers"
  if {$moved == 0} {
    break
  }
}
# Drive each far macro gate from a buffer of its own
# A gate moved to an earlier tree buffer can sit 100 um or more from it, and that wire shares the
# buffer with the buffer's own leaves, so the gate's clock pin slewed by up to 132 ps at the typical
# corner against the 60 ps that the clock tree may have. A strong buffer is placed half way along
# the wire, so that the tree buffer sees half of it and the new buffer drives the rest alone. Its delay costs the macro some of its early clock, and
# hold repair below covers what is lost.
set reach [expr {round($::env(PSU_CLOCK_REACH) * $dbu)}]
set repeater_master BUFx12f_ASAP7_75t_L
set repeaters 0
foreach entry $sram_gates {
  lassign $entry inst gate
  set driver ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= $reach} {
    continue
  }
  set gate_name [string map {\\ \\\\} [$gate getName]]
  insert_buffer -buffer_cell $repeater_master -load_pins [get_pins $gate_name/CLK] \
    -location [list [expr {($driver_x + $gate_x) / 2.0 / $dbu}] [expr {($driver_y + $gate_y) / 2.0 / $dbu}]] \
    -buffer_name sram_clock_repeater -net_name sram_clock
  incr repeaters
}
estimate_parasitics -placement
puts "cts: $repeaters macro gates got a buffer of their own"

foreach entry $sram_gates {
  lassign $entry inst gate
  set gate_name [string map {\\ \\\\} [$gate getName]]
  puts "cts: [$inst getName] hold slack [format %.1f [macro_hold_slack $inst]] ps, gate on [[[$gate findITerm CLK] getNet] getName]"
}

# Read the constraints again on the tree's wires
# The port budgets and the rst_n bounds take the mean register latency as the SDC is read. Read
# before the tree has parasitics, that mean was 120 ps short at the slow corner.
read_sdc $::env(FLOW_SDC)

# Report the tree before repair
set report_file $::env(REPORT_DIR)/5_cts_tree.rpt
proc report_tree {title} {
  set report [open $::report_file a]
  puts $report "== $title"
  close $report
  foreach corner {slow fast} {
    report_clock_latency -clock clk -corner $corner -digits 1 >> $::report_file
    report_clock_skew -clock clk -corner $corner -digits 1 >> $::report_file
  }
}
file delete $report_file
report_tree "tree before repair"

# Count the hold misses by module before repair
set census {}
set pin_kinds {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  regsub {\.[^.]*$} $end {} end_module
  regsub {\.[^.]*$} $start {} start_module
  dict incr census "$start_module -> $end_module"
  dict incr pin_kinds [lindex [split $end /] end]
}
set report [open $::env(REPORT_DIR)/5_cts_hold_before.rpt w]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $census] {
  puts $report [format "%6d  %s" $count $pair]
}
puts $report "endpoint pins: $pin_kinds"
close $report

# Repair setup at the slow corner and hold at the fast one
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
set after_setup [llength [$block getInsts]]
repair_timing -hold
set after_hold [llength [$block getInsts]]
puts "cts: setup repair added [expr {$after_setup - $before}] cells, hold repair [expr {$after_hold - $after_setup}]"

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_tree "tree after repair"
set slack_file $::env(REPORT_DIR)/5_cts_slack.rpt
set report [open $slack_file w]
puts $report "hold cells [expr {$after_hold - $after_setup}]"
puts $report "setup cells [expr {$after_setup - $before}]"
foreach kind {max min} corner {slow fast} {
  set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "worst %s slack at %s: %.1f ps" $kind $corner [get_property $path_end slack]]
}
close $report
report_tns -digits 1 >> $slack_file
set worst [open $::env(REPORT_DIR)/5_cts_worst.rpt w]
foreach kind {max min} corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%s %s %8.1f ps  %s  from  %s" $kind $corner [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $worst
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/5_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORT_DIR)/5_cts_paths.rpt
report_design_area
puts "cts: WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

write_checkpoint_files 5_cts
puts "cts: done"
