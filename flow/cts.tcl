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
# A macro's clock pin loads its gate with 25 fF and a wire along the channel. Even an ICGx5, the
# largest gate that the tree may use, drove it at 69 to 71 ps at SS against the 70 ps limit, so a
# BUFx16f beside the gate drives the macro pin, and the gate, now an ICGx2, drives only the buffer.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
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
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [string map {\\ \\\\} [$inst getName]]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock_driver -net_name sram_clock_pin
  lappend sram_gates [list $inst $gate]
}
global_connect
detailed_placement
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

# Lead of each macro's clock over its wrapper registers, fast corner
# The lead is the mean early arrival at the clock pins of the wrapper's registers less that at the
# macro's own clock pin. The floorplan guide derives the lead that the macro's hold needs.
set wrapper_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.u_sram)\.} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    regexp {^(.*\.u_sram)\.} [$inst getName] -> wrapper
    dict lappend wrapper_flops $wrapper $inst
  }
}
proc macro_lead {inst} {
  regsub {\.macro$} [$inst getName] {} wrapper
  set sum 0.0
  set count 0
  foreach flop [dict get $::wrapper_flops $wrapper] {
    set sum [expr {$sum + [get_property [get_pins [string map {\\ \\\\} [$flop getName]]/CLK] arrival_min_rise]}]
    incr count
  }
  set macro_arrival [get_property [get_pins [string map {\\ \\\\} [$inst getName]]/clk] arrival_min_rise]
  return [expr {$sum / $count - $macro_arrival}]
}

# First pin of a macro's own clock branch
# That is the input of the macro's clock repeater where it has one, else the clock pin of its gate.
proc macro_branch_pin {gate} {
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sram_clock_repeater* [$driver getName]]} {
      return [$driver findITerm A]
    }
  }
  return [$gate findITerm CLK]
}

# Clock the macros early for their hold
# The gate's own delay (80 to 110 ps at the fast corner) makes a macro on a leaf later than the flops
# of its channel. Each macro that misses the hold aim at the fast corner has its clock branch moved
# to the nearest clk tree buffer that is early enough, so that the upper tree keeps its balance. A
# buffer up to 40 ps earlier than needed is taken, since the flop-to-macro paths have some 600 ps of
# setup to spare at the slow corner and the read paths gain what the macro's clock leads. The first
# pass moves the gates. The second comes after the repeaters, whose own delay costs the macro part
# of its lead: it moves a repeater's input to any tree buffer and the repeater half way to it, and a
# gate without a repeater within twice the repeater reach.
set hold_aim $::env(PSU_SRAM_HOLD_MARGIN)
set lead_window 40.0
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
proc move_macro_clocks {pass reach} {
  for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    foreach entry $::sram_gates {
      lassign $entry inst gate
      set slack [macro_hold_slack $inst]
      if {$slack >= $::hold_aim} {
        continue
      }
      set pin [macro_branch_pin $gate]
      set pin_inst [$pin getInst]
      set pin_name "[string map {\\ \\\\} [$pin_inst getName]]/[[$pin getMTerm] getName]"
      set latest [expr {[get_property [get_pins $pin_name] arrival_min_rise] - ($::hold_aim - $slack)}]
      set repeater [string match sram_clock_repeater* [$pin_inst getName]]
      lassign [$gate getLocation] gate_x gate_y
      lassign [$pin_inst getLocation] pin_x pin_y
      set best ""
      set best_distance 1e12
      foreach buffer $::tree_buffers {
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_min_rise]
        if {$arrival > $latest || $arrival < $latest - $::lead_window} {
          continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance && ($repeater || $distance <= $reach)} {
          set best $buffer
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "cts: pass $pass, no tree buffer in reach is early enough for [$inst getName]"
        continue
      }
      $pin disconnect
      $pin connect [[$best findITerm Y] getNet]
      # Keep a moved repeater half way between its new driver and the gate
      if {$repeater} {
        lassign [$best getLocation] x y
        $pin_inst setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
      }
      incr moved
    }
    estimate_parasitics -placement
    puts "cts: pass $pass round $round moved $moved macro clocks to earlier tree buffers"
    if {$moved == 0} {
      break
    }
  }
}
move_macro_clocks 1 1e12

# Drive each far macro gate from a buffer of its own
# A gate moved to an earlier tree buffer can sit 100 um or more from it, and that wire shares the
# buffer with the buffer's own leaves, so the gate's clock pin slewed by up to 132 ps at the typical
# corner against the 60 ps that the clock tree may have. A strong buffer is placed half way along
# the wire, so that the tree buffer sees half of it and the new buffer drives the rest alone. Its delay costs the macro some of its early clock, and
# hold repair below covers what is lost.
set reach [expr {round($::env(PSU_CLOCK_REACH) * $dbu)}]
set repeater_master BUFx16f_ASAP7_75t_L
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

move_macro_clocks 2 [expr {2 * $reach}]

# Give the macro clocks of a crowded tree net a driver of their own
# The moves above can hang several macro gates and repeaters on one tree buffer beside its own
# leaves and gates. On the layout of run 24 one BUFx16f drove four repeaters, one macro gate, four
# register clock gates and four tree buffers over 48 x 67 um, and a register clock gate on it read
# 76 ps at SS. Where a tree net carries two or more macro loads and other loads too, a twin of its
# driver, fed from the same input net and placed beside it, takes the macro loads. The macro clocks
# then keep the same number of stages, so their early arrival for the input hold stays.
set twins 0
foreach buffer $tree_buffers {
  set output_net [[$buffer findITerm Y] getNet]
  set macro_loads {}
  set other_loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match *.u_sram.macro_gate.* [$load getName]] || [string match sram_clock_repeater* [$load getName]]} {
      lappend macro_loads $iterm
    } else {
      incr other_loads
    }
  }
  if {[llength $macro_loads] < 2 || $other_loads == 0} {
    continue
  }
  set twin_name "[$buffer getName]_macro"
  set twin [odb::dbInst_create $block [$buffer getMaster] $twin_name]
  lassign [$buffer getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "${twin_name}_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $macro_loads {
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "cts: [$twin getName] takes [llength $macro_loads] macro clock loads off [$output_net getName], which keeps $other_loads"
  incr twins
}
if {$twins > 0} {
  global_connect
  detailed_placement
}
estimate_parasitics -placement
puts "cts: $twins tree buffers got a twin for their macro clocks"

# Mend the clock pins whose slew is over the aim
# The moves and twins above leave long macro branches: on the layout of run 28 one twin drove nine
# repeaters up to 120 um away, whose inputs read 116 ps at SS once routed. Estimates of the routed
# tree nets read up to 24 ps low, so the tree aims at PSU_CTS_CLOCK_SLEW at SS, and the routed
# repair rounds at the limit less 7%.
source flow/clock_slew.tcl
proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
}
repair_clock_slew $::env(PSU_CTS_CLOCK_SLEW) 4 cts 0
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $sram_gates {
  lassign $entry inst gate
  set gate_name [string map {\\ \\\\} [$gate getName]]
  puts "cts: [$inst getName] lead [format %.1f [macro_lead $inst]] ps, hold slack [format %.1f [macro_hold_slack $inst]] ps, gate on [[[$gate findITerm CLK] getNet] getName]"
}

# Restitch the chains leaf by leaf
# Chains stitched by place before the tree change clock leaf at most links, and a link whose capture
# flop is clocked later than its launch flop needs hold buffers, since nothing lies between QN and
# SI. Each chain keeps its flops and its ports, but its flops are now taken leaf by leaf: the
# leaves in the order of their mean position along the old chain, and the flops of one leaf
# nearest first. Buffers and inverters that repair put on a link are taken out with it, unless
# they also drive logic. Ordered by leaf, the chains are about 1.8 times as long (85 mm to 154 mm
# of links at 2 lanes), and the tree stage's hold buffers fall from about 5,700 to 3,500.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_link_cell {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}
proc link_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "cts: scan input of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![is_link_cell $inst]} {
      return [list port $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc scan_out_port {net} {
  foreach port [$net getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
      return $port
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![is_link_cell [$load getInst]]} {
      continue
    }
    set output_net [[[$load getInst] findITerm Y] getNet]
    if {$output_net ne "NULL"} {
      set port [scan_out_port $output_net]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}
proc drop_link_cells {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![is_link_cell [$driver getInst]]} {
      return 0
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
    incr ::dropped_link_cells
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set next {}
set starts {}
foreach flop $scan_flops {
  lassign [link_source $flop] kind source
  if {$kind eq "flop"} {
    dict set next $source $flop
  } else {
    lappend starts [list $flop [[$flop findITerm SI] getNet]]
  }
}
if {[llength $starts] != $::env(PSU_CHAINS)} {
  error "cts: found [llength $starts] chain heads, expected $::env(PSU_CHAINS)"
}
set dropped_link_cells 0
set leaf_changes_before 0
set leaf_changes_after 0
foreach start $starts {
  lassign $start first head_net
  set chain [list $first]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  set last [lindex $chain end]
  set last_net [[$last findITerm QN] getNet]

  # Find the cell that drives the chain's scan_out port
  # The relink moves only the port buffer's input. A cell between the last flop and that buffer can
  # also serve the function, so it is never moved, and it is taken out only once nothing else uses it.
  set out_port [scan_out_port $last_net]
  if {$out_port eq ""} {
    error "cts: chain ending at [$last getName] reaches no scan_out port"
  }
  set out_pin ""
  set out_driver [scan_driver [$out_port getNet]]
  if {$out_driver ne "" && [is_link_cell [$out_driver getInst]]} {
    set out_pin [[$out_driver getInst] findITerm A]
  }

  # Order by leaf
  set leaves {}
  set position 0
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $flop]
    incr position
  }
  set order {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend order [list [expr {double($sum) / [llength $members]}] $leaf]
  }

  # Take each leaf's flops nearest first, from where the chain stands
  set new_chain {}
  set here [$first getLocation]
  foreach entry [lsort -real -index 0 $order] {
    set members {}
    foreach member [dict get $leaves [lindex $entry 1]] {
      lappend members [lindex $member 1]
    }
    while {[llength $members] > 0} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach flop $members {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $members $best]
      lappend new_chain $flop
      set here [$flop getLocation]
      set members [lreplace $members $best $best]
    }
  }
  set previous_leaf ""
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr leaf_changes_before }
    set previous_leaf $leaf
  }
  set leaf_changes_after [expr {$leaf_changes_after + [dict size $leaves]}]

  # Relink the scan inputs and the scan output
  set previous_net $head_net
  foreach flop $new_chain {
    set pin [$flop findITerm SI]
    set old_net [$pin getNet]
    if {$old_net ne $previous_net} {
      $pin disconnect
      $pin connect $previous_net
      drop_link_cells $old_net
    }
    set previous_net [[$flop findITerm QN] getNet]
  }
  if {$out_pin ne "" && [$out_pin getNet] ne $previous_net} {
    # The scan_out port's buffer is kept from repairs since placement; the relink moves only its
    # input, and the mark is set again after it.
    set out_buffer [$out_pin getInst]
    set kept [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch 0
    set old_net [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous_net
    $out_buffer setDoNotTouch $kept
    drop_link_cells $old_net
  } elseif {$out_pin eq "" && [$out_port getNet] ne $previous_net} {
    error "cts: scan_out port [$out_port getName] has no buffer to relink"
  }
}
puts "cts: restitched [llength $starts] chains, clock leaf changes along them from $leaf_changes_before to $leaf_changes_after, $dropped_link_cells link buffers taken out"
estimate_parasitics -placement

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
# Hold repair mends only the ends that miss by more than the small negative margin and pads no end
# that meets, since the wires are only estimated here. The ECO stage repairs hold on the extracted
# route.
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(PSU_HOLD_MARGIN_EARLY)
set after_hold [llength [$block getInsts]]
puts "cts: setup repair added [expr {$after_setup - $before}] cells, hold repair [expr {$after_hold - $after_setup}]"

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Whether a tree buffer drives a macro's clock gate or its repeater
proc feeds_macro_clock {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]] || [string match sram_clock_repeater* [$load getName]]} {
      return 1
    }
  }
  return 0
}

# Bring the port registers near the mean clock arrival
# Port budgets count from the mean clock arrival at the registers, and sign-off holds every register
# on a port path within 5% of the period (40.7 ps) of that mean at each corner. The tree builder
# balances its leaves against each other only, and on the layout of run 18k 17 input registers of
# the channel port sat up to 43 ps late at SS. It runs after repair, which moved these leaves by up
# to 16 ps, and the repair at global route takes up what the moves change. Each port register further
# than PSU_PORT_SKEW_AIM from the mean is moved to the leaf of the ungated tree within PSU_PORT_REACH
# that brings it nearest the mean. A move loads its new leaf, so a leaf takes at most three a round,
# and the rounds go on until none moves.
set clk_registers {}
foreach cell [all_registers -cells -clock [get_clocks clk]] {
  dict set clk_registers [get_full_name $cell] 1
}
set port_registers {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]] == 0} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D" && [dict exists $clk_registers $name]} {
        dict set port_registers $name 1
      }
    }
  } elseif {$direction eq "output"} {
    if {[llength [find_timing_paths -to $port -path_delay max -group_path_count 1]] == 0} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![get_property $pin is_port] && [dict exists $clk_registers $name]} {
        dict set port_registers $name 1
      }
    }
  }
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set port_aim $::env(PSU_PORT_SKEW_AIM)
set port_reach [expr {$::env(PSU_PORT_REACH) * $dbu}]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
for {set round 1} {$round <= 6} {incr round} {
  set mean [mean_register_arrival]
  set leaf_arrivals {}
  foreach buffer $leaf_buffers {
    dict set leaf_arrivals [$buffer getName] [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
  }
  set outside 0
  set worst 0.0
  set moved 0
  set unserved {}
  set taken {}
  foreach name [dict keys $port_registers] {
    set clock_pin [get_pins [string map {\\ \\\\} $name]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    set offset [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $port_aim} {
      continue
    }
    incr outside
    set inst [$block findInst $name]
    set pin [$inst findITerm CLK]
    set leaf [$pin getNet]
    if {![string match clknet_leaf_*_clk [$leaf getName]]} {
      continue
    }
    set wire [expr {$arrival - [dict get $leaf_arrivals [string map {clknet_ clkbuf_} [$leaf getName]]]}]
    lassign [$inst getLocation] x y
    set best ""
    set best_offset $port_aim
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      if {abs($buffer_x - $x) + abs($buffer_y - $y) > $port_reach} {
        continue
      }
      if {[dict exists $taken [$buffer getName]] && [dict get $taken [$buffer getName]] >= 3} {
        continue
      }
      set new_offset [expr {abs([dict get $leaf_arrivals [$buffer getName]] + $wire - $mean)}]
      if {$new_offset < $best_offset} {
        set best $buffer
        set best_offset $new_offset
      }
    }
    if {$best ne ""} {
      $pin disconnect
      $pin connect [[$best findITerm Y] getNet]
      dict incr taken [$best getName]
      incr moved
    } else {
      dict lappend unserved [$leaf getName] $inst
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts: round $round, [dict size $port_registers] port registers about a mean of [format %.1f $mean] ps, $outside beyond [format %.0f $port_aim] ps (worst [format %.1f $worst] ps), $moved moved"
  if {$moved == 0} {
    break
  }
}

# Give each leaf's unserved port registers an early buffer of their own
# Beside the north corner-turn macros every leaf within reach is late, so the port registers that
# no leaf serves get a buffer at their centre, and it is fed from the tree net within twice the reach
# whose arrival brings them nearest the mean. Each tree net feeds one such buffer at most, and none
# feeds a macro's clock gate, since on the first try four buffers on one net slowed the clock edge at
# a macro gate on it to 74 ps at TT against the 60 ps allowed.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk [$inst getName]] && ![feeds_macro_clock $inst]} {
    lappend tree_buffers $inst
  }
}
set used_sources {}
set port_buffers 0
dict for {leaf_name members} $unserved {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lappend pins [get_pins [string map {\\ \\\\} [$inst getName]]/CLK]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set leaf_arrival [get_property [get_pins [string map {clknet_ clkbuf_} $leaf_name]/Y] arrival_max_rise]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
    -buffer_name port_clock_buffer -net_name port_clock
  estimate_parasitics -placement
  set first [lindex $members 0]
  set buffer_net [[$first findITerm CLK] getNet]
  set buffer [[scan_driver $buffer_net] getInst]
  set delay [expr {[get_property [get_pins [string map {\\ \\\\} [$first getName]]/CLK] arrival_max_rise] - $leaf_arrival}]
  set wanted [expr {$mean - $delay}]
  set best ""
  set best_error 1e9
  foreach source $tree_buffers {
    lassign [$source getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 2 * $port_reach || [dict exists $used_sources [$source getName]]} {
      continue
    }
    set error [expr {abs([get_property [get_pins [$source getName]/Y] arrival_max_rise] - $wanted)}]
    if {$error < $best_error} {
      set best $source
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within reach can feed the port registers of $leaf_name"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  dict set used_sources [$best getName] 1
  puts "cts: [llength $members] port registers of $leaf_name on [$buffer getName] from [$best getName], [format %.1f $delay] ps of buffer and wire"
  incr port_buffers
}
detailed_placement
estimate_parasitics -placement
set mean [mean_register_arrival]
set worst 0.0
foreach name [dict keys $port_registers] {
  set offset [expr {[get_property [get_pins [string map {\\ \\\\} $name]/CLK] arrival_max_rise] - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  if {abs($offset) > $port_aim} {
    puts "cts: port register $name stays [format %+.1f $offset] ps from the mean"
  }
}
puts "cts: $port_buffers port clock buffers; port registers now within [format %.1f $worst] ps of the mean of [format %.1f $mean] ps"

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
