# Repair of the rank cap change on its routed layout

source flow/common.tcl

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set out $::env(ECO_OUT)
read_db $out/$from.odb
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

set block [ord::get_db_block]

# Note the start cells
# A start cell is one that the start layout holds, fill aside, under its name as the DEF and the
# database both escape it. Those that the flow keeps untouched stay so.
set start_cells {}
set kept_cells {}
set handle [open $::env(ECO_START_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*- (\S+) (\S+) } $line -> name master] && ![string match "FILLER*" $master]} {
    dict set start_cells $name 1
  }
}
close $handle
set start_places {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_cells [$inst getName] 1
  }
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

# Fail on any start cell that has left its place
proc check_start_places {step} {
  set moved {}
  dict for {name location} $::start_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      lappend moved "$name ($location to [$inst getLocation])"
    }
  }
  if {[llength $moved] > 0} {
    error "repair: [llength $moved] start cells moved by $step: [lrange $moved 0 4]"
  }
}

# Read the wires
# The round's own extraction gives every net; sign-off's extraction of the start layout is read
# over it for every net that no round of the change has touched, so that the repairs see the wires
# of the start layout as sign-off sees them.
set touched {}
foreach file $::env(ECO_TOUCHED) {
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set touched $name 1
  }
  close $handle
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match "FILLER*" [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
# Nets that the router took up and wired again are read from the round's own extraction too
exec python3 eco/rerouted_nets.py --start $::env(ECO_START_SPEF) --now $out/$from.spef \
  --out $out/${to}_rerouted_nets.txt >@ stdout
set handle [open $out/${to}_rerouted_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $handle
set list_file $out/${to}_touched_before.txt
set handle [open $list_file w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
exec python3 eco/filter_spef.py --spef $::env(ECO_SPEF_DIR)/SS.spef --nets $list_file --out $out/${to}_start.spef >@ stdout
foreach corner {slow fast} {
  read_spef -corner $corner $out/$from.spef
  read_spef -corner $corner $out/${to}_start.spef
}

proc slack_line {} {
  return "WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
}
puts "repair: routed, [slack_line]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${to}_setup_before.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out/${to}_hold_before.rpt

# Keep hold in hand at the macro clock pins, as the release 1.1 repairs did
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "lib_pin_name == clk"]
if {[llength $macro_clock_pins] != 24} {
  error "repair: found [llength $macro_clock_pins] macro clock pins, expected 24"
}
set_clock_uncertainty -hold [expr {8.0 + $::env(PSU_ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins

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

# Repair the new logic only
# Start cells keep their size and place, and start nets their wiring, so repairs buffer and size
# only the new cells and the new nets; a start net that feeds new loads does so through its branch
# buffer. The start cells stay locked, since the repairs move cells, and setup repair leaves the
# clock tree alone.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [open $::env(ECO_START_NETS)]
set kept_nets 0
foreach name [split [string trim [read $start_nets]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
close $start_nets
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "repair: [dict size $start_cells] start cells and $kept_nets start nets kept"
remove_fillers
global_route -start_incremental
lock_start_cells LOCKED
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(PSU_CHANGE_SETUP_MARGIN) -skip_last_gasp
puts "repair: after setup repair of the new cells, [slack_line]"
repair_timing -hold -hold_margin $::env(PSU_ECO_HOLD_MARGIN)
puts "repair: after hold repair, [slack_line]"
repair_design -slew_margin 10 -cap_margin 10

# Threshold swaps of start cells on paths that still miss
# The new sinks, taps and wires near the change slow some start paths by a few ps, and the repairs
# above may not mend them, since start cells keep their size and place. A cell's twin of a lower
# threshold has the same layout, so a swap needs no new wire, as in the flow's own swaps. On each
# path that misses the change's setup margin, every start cell of the data path (logic cells and
# scan flops outside the clock network, as the flow's swaps take them) moves one step, RVT to LVT
# or LVT to SLVT, in rounds until the path meets the margin or has no cell left to swap. A swap
# on a path that then misses hold at the fast corner is taken back.
proc swap_twin {master faster} {
  set name [$master getName]
  if {$faster} {
    set map {_R _L _L _SL}
  } else {
    set map {_SL _L _L _R}
  }
  foreach {from to} $map {
    if {[regsub "${from}\$" $name $to twin_name]} {
      return [[ord::get_db] findMaster $twin_name]
    }
  }
  return NULL
}
proc swappable {inst} {
  set name [$inst getName]
  if {![dict exists $::start_cells $name] || [dict exists $::kept_cells $name]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set swaps {}
set margin $::env(PSU_CHANGE_SETUP_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $swaps $name] && [lindex [dict get $swaps $name] 2] == $round} {
        continue
      }
      if {![swappable $inst]} {
        continue
      }
      set master [$inst getMaster]
      set twin [swap_twin $master 1]
      if {$twin eq "NULL"} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch 1
      if {![dict exists $swaps $name]} {
        dict set swaps $name [list $inst $master $round]
      } else {
        dict set swaps $name [list $inst [lindex [dict get $swaps $name] 1] $round]
      }
      incr count
    }
  }
  puts "repair: threshold swap round $round, $count start cells one step faster, [slack_line]"
  if {$count == 0} {
    break
  }
}
# Take back swaps on paths that miss hold
set restored 0
for {set round 1} {$round <= 200} {incr round} {
  set found 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $swaps $name]} {
        lassign [dict get $swaps $name] inst master
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
        dict unset swaps $name
        incr found
      }
    }
  }
  if {$found == 0} {
    break
  }
  incr restored $found
}
set report [open $out/${to}_swaps.txt w]
dict for {name entry} $swaps {
  lassign $entry inst master
  puts $report "$name [$master getName] [[$inst getMaster] getName]"
}
close $report
puts "repair: [dict size $swaps] start cells swapped to a lower threshold ($restored taken back for hold), [slack_line]"
repair_timing -setup -setup_margin $::env(PSU_CHANGE_SETUP_MARGIN) -skip_last_gasp
puts "repair: after setup repair of the new cells again, [slack_line]"
repair_timing -hold -hold_margin $::env(PSU_ECO_HOLD_MARGIN)
puts "repair: after the second hold repair, [slack_line]"

# Hold misses on start nets
# A start flop whose scan link now feeds a new flop through a buffer drives less wire, so it
# launches earlier: in a recording run of the change one such flop missed hold at an SRAM input by
# 1.2 ps at FF, and the repairs above may not pad a start net. The net into each end that still
# misses the hold margin is freed for one more hold repair, which pads it with a new buffer.
set hold_nets {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(PSU_ECO_HOLD_MARGIN) -sort_by_slack] {
  set points [get_property $path_end points]
  set iterm [sta::sta_to_db_pin [get_property [lindex $points end] pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
    $net setDoNotTouch 0
    dict set hold_nets [$net getName] $net
  }
}
if {[dict size $hold_nets] > 0} {
  repair_timing -hold -hold_margin $::env(PSU_ECO_HOLD_MARGIN)
}
puts "repair: [dict size $hold_nets] start nets into ends that missed hold freed for hold repair, [slack_line]"

detailed_placement
lock_start_cells RESTORE
check_placement
check_start_places "the repairs"

# Route the nets of new, moved or resized cells again
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    regsub {_(R|L|SL)$} $master {} master_base
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} now_base
    # A start cell swapped to another threshold keeps its pins and its wires
    if {$location eq [$inst getLocation] && ($master eq [[$inst getMaster] getName]
        || ([dict exists $start_cells $name] && $master_base eq $now_base))} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set freed [$net getName] $net
    }
  }
}
dict for {name net} $freed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch 0
}
set handle [open $out/${to}_touched_nets.txt w]
puts $handle [join [lsort [dict keys $freed]] "\n"]
close $handle
puts "repair: [dict size $freed] nets to route again"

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

# The start nets that no repair touched keep their wires
global_route -end_incremental -allow_congestion
set drc_file $out/${to}_drc.rpt
file delete $drc_file
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1
  if {![file exists $drc_file]} {
    error "repair: the router wrote no marker report"
  }
  lassign [read_markers $drc_file] markers names
  puts "repair: router call $call left $markers markers"
  if {$markers == 0 || $call == 3} {
    break
  }
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    $net setDoNotTouch 0
    incr count
  }
  puts "repair: freed the wires of $count nets named by the markers"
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
write_db $out/$to.odb
write_def $out/$to.def
puts "repair: done"
