# Threshold swaps of the routed change by sign-off's extraction

# Read the repaired layout as sign-off does
# This step runs in OpenROAD, whose timing of sign-off's extraction equals sign-off's: the router's
# own timing engine read the slew at a resistive start net 51 ps lower and its path 21.5 ps faster.
# OpenROAD cannot open the router's database, so the layout comes in as DEF, and the swaps go out
# as a list that the router applies to its database.
set from $::env(ECO_FROM)
set out $::env(ECO_OUT)
set margin $::env(PSU_SIGNOFF_SWAP_MARGIN)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $out/$from.def
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Read sign-off's extraction of this layout
read_spef -corner slow $::env(ECO_SIGNOFF_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SIGNOFF_SPEF_DIR)/FF.spef

proc slack_line {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [format "WNS %.1f ps, worst hold %.1f ps" $setup $hold]
}
puts "swap: $from by sign-off's extraction, [slack_line]"

# Find a cell's twin one threshold step away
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

# Take data cells only
# Flops, latches, clock gates and clock tree cells keep their threshold, so that no clock arrival
# moves.
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master] || [[$inst getMaster] isBlock]} {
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

# Swap the data cells of paths under the margin, one step a round
set swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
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
      $inst swapMaster $twin
      if {![dict exists $swaps $name]} {
        dict set swaps $name [list $inst $master $round]
      } else {
        dict set swaps $name [list $inst [lindex [dict get $swaps $name] 1] $round]
      }
      incr count
    }
  }
  puts "swap: round $round, $count cells one step faster, [slack_line]"
  if {$count == 0} {
    break
  }
}

# Take back swaps on paths that miss hold at either corner
set restored 0
for {set round 1} {$round <= 200} {incr round} {
  set found 0
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $swaps $name]} {
          lassign [dict get $swaps $name] inst master
          $inst swapMaster $master
          dict unset swaps $name
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    break
  }
  incr restored $found
}

# Write the swaps for the router's database
set report [open $::env(ECO_SWAP_LIST) w]
dict for {name entry} $swaps {
  lassign $entry inst master
  puts $report "$name [$master getName] [[$inst getMaster] getName]"
}
close $report
puts "swap: [dict size $swaps] cells swapped to a lower threshold ($restored taken back for hold), [slack_line]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts "swap: wrote $::env(ECO_SWAP_LIST)"
