# Rank cap change on the release 1.1 layout

source flow/common.tcl

read_db $::env(ECO_START)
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

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Note the start cells and those that the flow keeps untouched
set start_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  if {![string match "FILLER*" [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [$inst getLocation]
  }
  if {[$inst isDoNotTouch]} {
    dict set kept_cells [$inst getName] 1
  }
}
# Note each start net's pins, so that a net that only gains pins keeps its wires
set start_pins {}
set handle [open $out/start_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $handle [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set start_pins [$net getName] $pins
  }
}
close $handle
puts "change: [dict size $start_cells] cells in the start layout, fill aside"

# Open the route for changes
remove_fillers
global_route -start_incremental

# Edits of the patch
set touched {}
set new_cells {}
set removed_cells {}
set clock_hooks {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "change: no net $name in the start layout"
  }
  return $net
}

# Take the inverse of a start net, once for each net
set inverses {}
proc eco_inverse {name} {
  if {![dict exists $::inverses $name]} {
    set source [eco_net $name]
    set index [dict size $::inverses]
    set inst [eco_add_cell "eco_cap_inverse_$index" INVx1_ASAP7_75t_R]
    set net [odb::dbNet_create $::block "eco_cap_inverse_net_$index"]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    touch $source
    touch $net
    dict set ::inverses $name $net
  }
  return [dict get $::inverses $name]
}

proc eco_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "change: no cell $name"
  }
  return $inst
}

proc eco_output {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_cap_[[$iterm getInst] getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_add_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "change: no cell view $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  return $inst
}

proc eco_add_register {name master_name} {
  eco_add_cell $name $master_name
}

proc eco_connect {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_remove_cell {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

proc eco_clock {name kind nets} {
  dict set ::clock_hooks $name [list $kind $nets]
}

source $::env(ECO_EDITS)
puts "change: [llength $new_cells] cells added and [llength $removed_cells] removed by the patch"

# Drop nets left without pins
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "change: dropped $dropped nets without pins"

# Place each new cell at the mean of the cells it connects to
# Cells that touch only new cells take the mean of their new neighbours' places, so the places are
# found in rounds from the start cells inward.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend result $cell
      }
    }
  }
  return $result
}

proc spread_new_cells {pinned} {
  set placed {}
  foreach inst $::new_cells {
    dict set placed [$inst getName] [dict exists $pinned [$inst getName]]
  }
  for {set round 1} {$round <= 20} {incr round} {
    set moves 0
    foreach inst $::new_cells {
      if {[dict exists $pinned [$inst getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach cell [neighbours $inst] {
        set name [$cell getName]
        if {[dict exists $placed $name] && [dict get $placed $name] == 0} {
          continue
        }
        lassign [$cell getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count == 0} {
        continue
      }
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      if {[dict get $placed [$inst getName]] == 0} {
        incr moves
      }
      dict set placed [$inst getName] 1
    }
    if {$moves == 0 && $round > 3} {
      break
    }
  }
  foreach inst $::new_cells {
    if {[dict get $placed [$inst getName]] == 0} {
      error "change: no place found for [$inst getName]"
    }
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "change: clock net [$net getName] has no driver"
}

# Take a gated register to the leaf of its gate that lies nearest its logic
# Its sibling registers may sit far from the mean of its data pins, and the clock wire from the
# leaf must stay short.
spread_new_cells {}
set pinned {}
dict for {name hook} $clock_hooks {
  lassign $hook kind nets
  if {$kind ne "gated"} {
    continue
  }
  set inst [eco_inst $name]
  set best ""
  foreach net_name $nets {
    set driver [leaf_driver [eco_net $net_name]]
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] fx fy
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $x $y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus PLACED
  dict set pinned $name 1
}
spread_new_cells $pinned

# Feed the new loads of a start net through a buffer of their own
# A start net that takes more than three new loads, or one beyond PSU_BRANCH_REACH of its driver,
# feeds them from a new buffer, so the start paths through it see one small new load and the new
# wire belongs to a new net. The buffer sits at the cell of the start net, driver or load, that
# lies nearest the mean place of the new loads, where the start wire already runs, so that the
# buffer's own wire to them stays short.
proc cell_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set branches 0
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $new_names [$inst getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [dict exists $new_names [$driver getName]] || [llength $loads] == 0} {
    continue
  }
  set far 0
  foreach iterm $loads {
    if {[cell_distance $driver [$iterm getInst]] > $::env(PSU_BRANCH_REACH) * 1000} {
      set far 1
    }
  }
  if {[llength $loads] <= 3 && !$far} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set anchor $driver
  set anchor_distance ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$anchor_distance eq "" || $d < $anchor_distance} {
      set anchor $inst
      set anchor_distance $d
    }
  }
  set buffer [eco_add_cell "eco_cap_branch_$branches" BUFx2_ASAP7_75t_R]
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "eco_cap_branch_net_$branches"]
  [$buffer findITerm Y] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  touch $branch
  dict set pinned [$buffer getName] 1
  dict set new_names [$buffer getName] 1
  incr branches
}
puts "change: $branches start nets feed their new loads through a branch buffer"
spread_new_cells $pinned

# Legalize the new cells with every start cell locked
# Fail on any start cell that has left its place
proc check_start_places {step} {
  set moved {}
  dict for {name location} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      lappend moved "$name ($location to [$inst getLocation])"
    }
  }
  if {[llength $moved] > 0} {
    error "change: [llength $moved] start cells moved by $step: [lrange $moved 0 4]"
  }
}

proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    if {$status eq "LOCKED"} {
      dict set ::start_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells RESTORE
check_placement
check_start_places "the placement of the new cells"
puts "change: placed [llength $new_cells] new cells"

# Trace the scan chains
# Each scan flop's SI is traced back through buffers to the flop or scan_in port that feeds it.
proc feeder {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "SDFH*" $master]} {
      return [list flop $driver]
    }
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set successor {}
set heads {}
set new_flops {}
foreach inst $new_cells {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set source [feeder [$inst findITerm SI]]
  if {$source eq ""} {
    error "change: the scan input of [$inst getName] traces to no flop or port"
  }
  lassign $source kind from
  if {$kind eq "port"} {
    dict set heads $from $inst
  } else {
    dict set successor [$from getName] $inst
  }
}
set chains {}
dict for {port head} $heads {
  if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
    error "change: a chain starts at $port"
  }
  set members [list $head]
  set inst $head
  while {[dict exists $successor [$inst getName]]} {
    set inst [dict get $successor [$inst getName]]
    lappend members $inst
  }
  dict set chains $chain $members
}
if {[dict size $chains] != $::env(PSU_CHAINS)} {
  error "change: traced [dict size $chains] chains, expected $::env(PSU_CHAINS)"
}
set lengths {}
dict for {chain members} $chains {
  lappend lengths [llength $members]
}
puts "change: chains before, [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flops"

# Stitch each new flop into a chain
# A new flop goes into one of the shortest chains, so the chains stay within one flop of each
# other, and into the link of that chain whose detour it lengthens least.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set new_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops]
set stitched {}
foreach flop $new_flops {
  set shortest ""
  dict for {chain members} $chains {
    set length [llength $members]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  set best ""
  dict for {chain members} $chains {
    if {[llength $members] != $shortest} {
      continue
    }
    for {set index 1} {$index < [llength $members]} {incr index} {
      set before [lindex $members [expr {$index - 1}]]
      set after [lindex $members $index]
      set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  lassign $best cost chain index
  set members [dict get $chains $chain]
  set after [lindex $members $index]
  set si [$after findITerm SI]
  set link [$si getNet]
  touch $link
  $si disconnect

  # Feed the new flop from a buffer of its own where the link also carries data, or runs far
  # A link that a start flop's output shares with its data loads takes the buffer beside its
  # driver, so the data paths see one small input on a short stub instead of the wire to the new
  # flop. A long link that carries only scan data takes it beside the chain.
  set driver ""
  set data_loads 0
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr data_loads
    }
  }
  set place ""
  if {$data_loads > 0 && $driver ne ""} {
    set place [$driver getLocation]
  } elseif {[distance $after $flop] > $::env(PSU_SCAN_REACH) * 1000} {
    set place [$after getLocation]
  }
  if {$place ne ""} {
    set buffer [eco_add_cell "eco_cap_scan_buffer_[llength $stitched]" BUFx2_ASAP7_75t_R]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $link
    set link [odb::dbNet_create $block "eco_cap_scan_link_[llength $stitched]"]
    [$buffer findITerm Y] connect $link
    touch $link
  }
  [$flop findITerm SI] connect $link
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_cap_scan_[$flop getId]"]
    [$flop findITerm QN] connect $output
  }
  $si connect $output
  touch $output
  dict set chains $chain [linsert $members $index $flop]
  lappend stitched "[$flop getName] chain $chain after [[lindex $members [expr {$index - 1}]] getName] ([format %.1f [expr {$cost / 1000.0}]] um detour)"
}
set lengths {}
dict for {chain members} $chains {
  lappend lengths "$chain [llength $members]"
}
set report [open $out/scan_chains.txt w]
puts $report "# chain length after the change"
puts $report [join $lengths "\n"]
puts $report "# stitched flops"
puts $report [join $stitched "\n"]
close $report
set counts [lsort -integer [lmap entry $lengths {lindex $entry 1}]]
puts "change: chains after, [lindex $counts 0] to [lindex $counts end] flops"
if {[lindex $counts end] - [lindex $counts 0] > 1} {
  error "change: the chains differ by more than one flop"
}

# Join the scan enable of the nearest start flop
foreach flop $new_flops {
  set nearest ""
  set nearest_distance ""
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set d [distance $inst $flop]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $inst
      set nearest_distance $d
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable
}

# Join the clock
# A register on the free clock joins the nearest leaf of the tree that feeds start registers on
# the free clock; a gated one joins the nearest leaf below the gate that its sibling registers use.
proc clock_root_of {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      return gate
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

set free_leaves {}
set largest 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[dict exists $free_leaves $name]} {
    continue
  }
  set sinks [llength [$net getITerms]]
  if {$sinks > $largest} {
    set largest $sinks
  }
  if {[clock_root_of $net] eq "port"} {
    dict set free_leaves $name $net
  }
}
puts "change: [dict size $free_leaves] leaves on the free clock, the largest with [expr {$largest - 1}] sinks"

# Choose the nearest leaf of each new register
set sinks_report {}
set leaf_groups {}
foreach flop $new_flops {
  lassign [dict get $clock_hooks [$flop getName]] kind names
  set candidates {}
  if {$kind eq "root"} {
    set candidates [dict values $free_leaves]
  } else {
    foreach name $names {
      lappend candidates [eco_net $name]
    }
  }
  set best ""
  set best_distance ""
  foreach net $candidates {
    if {[llength [$net getITerms]] >= $largest} {
      continue
    }
    set d [distance [leaf_driver $net] $flop]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "change: no clock leaf with room for [$flop getName]"
  }
  dict lappend leaf_groups [$best getName] $flop
}

# Give the new registers leaf buffers of their own
# A register on the free clock, and a gated one whose gate's leaf would take more than
# PSU_LEAF_NEW_SINKS new registers, hangs on a new leaf buffer of the leaf driver's cell, at most
# PSU_LEAF_SINKS to a buffer, placed among its registers. The new leaf buffers under one tree net
# share one small tap buffer beside the nearest start leaf driver on that net, so the tree net
# takes one small input and a short stub instead of the wires to the new registers, and the start
# registers below it keep their clock arrival. A gated register within PSU_LEAF_REACH of its
# gate's leaf driver joins that leaf itself and adds one clock pin and its wire there; the gated
# registers beyond it share one new leaf buffer beside the leaf driver, so the leaf takes one small
# input on a short stub instead of the long wires to them.
set tree_cells {}
set pools {}
dict for {name flops} $leaf_groups {
  set leaf [$block findNet $name]
  set driver [leaf_driver $leaf]
  set kind [lindex [dict get $clock_hooks [[lindex $flops 0] getName]] 0]
  if {$kind ne "root" && [llength $flops] <= $::env(PSU_LEAF_NEW_SINKS)} {
    set far {}
    foreach flop $flops {
      if {[distance $driver $flop] > $::env(PSU_LEAF_REACH) * 1000} {
        lappend far $flop
        continue
      }
      [$flop findITerm CLK] connect $leaf
      lappend sinks_report "[$flop getName] [$leaf getName] [$driver getName] [format %.1f [expr {[distance $driver $flop] / 1000.0}]]"
    }
    if {[llength $far] > 0} {
      set index [llength $tree_cells]
      set buffer [eco_add_cell "eco_cap_clock_leaf_$index" BUFx4_ASAP7_75t_L]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $leaf
      set net [odb::dbNet_create $block "eco_cap_clock_leaf_net_$index"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach flop $far {
        [$flop findITerm CLK] connect $net
        lappend sinks_report "[$flop getName] [$net getName] [$buffer getName] [format %.1f [expr {[distance $buffer $flop] / 1000.0}]]"
      }
      touch $net
      lappend tree_cells [$buffer getName]
    }
    touch $leaf
    continue
  }
  set input_net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "" || $input_net eq "NULL"} {
    error "change: leaf driver [$driver getName] has no input net"
  }
  dict lappend pools [$input_net getName] [list $driver $flops]
}
dict for {input_name entries} $pools {
  set input_net [$block findNet $input_name]
  set flops {}
  set drivers {}
  foreach entry $entries {
    lassign $entry driver members
    lappend drivers $driver
    lappend flops {*}$members
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  set nearest ""
  foreach driver $drivers {
    lassign [$driver getLocation] x y
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $driver
      set nearest_distance $d
    }
  }
  set leaf_master [[lindex $drivers 0] getMaster]
  set index [llength $tree_cells]
  set tap [eco_add_cell "eco_cap_clock_tap_$index" BUFx4_ASAP7_75t_L]
  $tap setLocation {*}[$nearest getLocation]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $input_net
  set tap_net [odb::dbNet_create $block "eco_cap_clock_tap_net_$index"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  touch $input_net
  touch $tap_net
  lappend tree_cells [$tap getName]
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $flops]
  set count [expr {([llength $flops] + $::env(PSU_LEAF_SINKS) - 1) / $::env(PSU_LEAF_SINKS)}]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set index [llength $tree_cells]
    set buffer [eco_add_cell "eco_cap_clock_leaf_$index" [$leaf_master getName]]
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] connect $tap_net
    set net [odb::dbNet_create $block "eco_cap_clock_leaf_net_$index"]
    $net setSigType CLOCK
    [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    foreach flop $members {
      [$flop findITerm CLK] connect $net
      lappend sinks_report "[$flop getName] [$net getName] [$buffer getName] [format %.1f [expr {[distance $buffer $flop] / 1000.0}]]"
    }
    touch $net
    lappend tree_cells [$buffer getName]
  }
}
set report [open $out/new_sinks.txt w]
puts $report "# register clock_net leaf_driver distance_um"
puts $report [join $sinks_report "\n"]
close $report
set report [open $out/new_tree_cells.txt w]
puts $report [join $tree_cells "\n"]
close $report
puts "change: [llength $new_flops] new registers, [llength $tree_cells] new tree cells (taps and leaf buffers) on [dict size $pools] tree nets"

# Read the timing of the start layout
# Sign-off's own extraction of the start layout gives the wires of every net that the change
# leaves alone, at every corner from one file; the nets that it touches are estimated from
# placement. A copy of the extraction without the touched nets is read over the estimate.
proc read_start_parasitics {tag} {
  set list_file $::out/${tag}_touched_nets.txt
  set handle [open $list_file w]
  puts $handle [join [dict keys $::touched] "\n"]
  close $handle
  exec python3 eco/filter_spef.py --spef $::env(ECO_SPEF_DIR)/SS.spef --nets $list_file \
    --out $::out/${tag}_start.spef >@ stdout
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/${tag}_start.spef
  }
}


# Add every net of a new cell to the touched ones
proc touch_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] || [string match "FILLER*" [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

proc slack_line {} {
  return "WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
}

touch_new_cells
read_start_parasitics place
puts "change: placed, [slack_line]"

# Repair the new logic only
# Start cells keep their size and place, and start nets their wiring, so repairs buffer and size
# only the new cells and the new nets; a start net that feeds several new loads does so through
# its branch buffer.
# The repairs shift neighbours to make room for what they insert, and setup repair moves cells and
# may change the clock tree, so the start cells stay locked until the last placement and setup
# repair leaves the tree alone.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set handle [open $out/start_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
close $handle
lock_start_cells LOCKED
repair_design -slew_margin 10 -cap_margin 10
check_start_places "the slew repair"
repair_timing -setup -setup_margin $::env(PSU_CHANGE_SETUP_MARGIN) -skip_last_gasp
check_start_places "the setup repair"
puts "change: after setup repair, [slack_line]"
repair_timing -hold -hold_margin $::env(PSU_ECO_HOLD_MARGIN)
check_start_places "the hold repair"
puts "change: after hold repair, [slack_line]"

detailed_placement
lock_start_cells RESTORE
check_placement
check_start_places "the placement of the repair cells"

# Route the touched nets again
# A start net that keeps every pin of the start layout and only gains new ones keeps its wires, and
# the router joins the new pins to them, so its start paths keep their wire and layers; the
# others lose their wires and are routed anew.
proc keeps_start_pins {net} {
  if {![dict exists $::start_pins [$net getName]]} {
    return 0
  }
  foreach pin [dict get $::start_pins [$net getName]] {
    lassign $pin inst_name mterm_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      return 0
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      return 0
    }
    if {[dict get $::start_cells $inst_name] ne [$inst getLocation]} {
      return 0
    }
  }
  return 1
}
touch_new_cells
set freed 0
set kept 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[keeps_start_pins $net]} {
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr freed
  }
}
puts "change: [dict size $touched] nets touched; $kept start nets that only gain pins keep their wires, $freed others lose them"
set handle [open $out/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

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

# Keep the wires of every start net that the change leaves alone
# The router otherwise moves sound wires out of the way of the new ones; in a trial it wired 14,447
# start nets again, and their new detours slowed start paths that the repairs may not touch.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
global_route -end_incremental -allow_congestion
set drc_file $out/change_drc.rpt
file delete $drc_file
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1
  if {![file exists $drc_file]} {
    error "change: the router wrote no marker report"
  }
  lassign [read_markers $drc_file] markers names
  puts "change: router call $call left $markers markers"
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
    $net setDoNotTouch 0
    incr freed
  }
  puts "change: freed the wires of $freed nets named by the markers"
}

# Fill again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement
check_start_places "the route and fill"

foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $kept_cells [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $out/10_change.odb
write_def $out/10_change.def
puts "change: done"
