# Repair on the routed database

# A second round starts from the first one's route with its own extraction, since the wires of
# the nets that a round changes are only estimated while it repairs. A third round repairs what the
# second one's extraction still shows, without the recovery of hold buffers, area and leakage.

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

# Keep hold in hand at the macro inputs
# Sign-off's extraction read the hold at 36 macro inputs of the second recording layout of release
# 1.1 up to 7.3 ps worse than this stage's (-2.9 ps against +4.4 ps at one write-data pin, whose
# macro clock comes through a long repeater wire). The repairs of this stage therefore see
# PSU_ECO_MACRO_HOLD_MARGIN more hold uncertainty at the macro clock pins than the constraints give;
# sign-off's modes keep the constraints' 8 ps.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "lib_pin_name == clk"]
if {[llength $macro_clock_pins] != 24} {
  error "eco: found [llength $macro_clock_pins] macro clock pins, expected 24"
}
set_clock_uncertainty -hold [expr {8.0 + $::env(PSU_ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins

set block [ord::get_db_block]
proc slack_line {} {
  return "WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps, worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
}
puts "eco: routed [slack_line]"

# Take back the changes of this round on the worst setup paths
# A cell is checked by the slack through its own output when it changes, but a later change can
# load or slow a path through it, so the worst path is read again after all changes, and every
# changed cell on it gets its old master back, until the worst slack keeps the ECO's setup margin.
proc restore_on_worst_paths {changes} {
  set restored 0
  for {set round 1} {$round <= 500} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $::env(PSU_ECO_SETUP_MARGIN)} {
      break
    }
    set found 0
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $changes $name]} {
        lassign [dict get $changes $name] inst master
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $kept
        dict unset changes $name
        incr found
      }
    }
    if {$found == 0} {
      break
    }
    incr restored $found
  }
  return [list $restored $changes]
}

# Note each cell's place and layout
set before {}
proc layout_of {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list [$inst getLocation] $cell]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [layout_of $inst]
}

# Open the route for changes
remove_fillers
global_route -start_incremental

# Take out the hold buffers that the routed layout no longer needs
# Hold repair before routing works on estimated wires. On the routed layout of run 25 the worst
# hold path through 3,054 of its 3,546 chains of hold buffers still met hold with the chain's own
# delay taken off. A chain (a hold buffer that no other hold buffer drives, with every hold buffer
# downstream of it) comes out where that bare slack keeps PSU_ECO_HOLD_KEEP at the fast corner, and
# the wires of its nets are routed again. Hold repair below mends any end that falls short.
proc signal_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $input $output]
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
set spare_buffers {}
set spare_chains 0
set chain_count 0
foreach {name inst} $hold_buffers {
  lassign [signal_pins $inst] input output
  set fed_by_hold 0
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $hold_buffers [[$iterm getInst] getName]]} {
      set fed_by_hold 1
    }
  }
  if {$fed_by_hold} {
    continue
  }
  incr chain_count
  set members {}
  set last $name
  set front [list $name]
  while {[llength $front] > 0} {
    set next {}
    foreach member $front {
      lappend members $member
      set last $member
      lassign [signal_pins [dict get $hold_buffers $member]] member_input member_output
      foreach iterm [[$member_output getNet] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $hold_buffers [[$iterm getInst] getName]]} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
    set front $next
  }
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y] -group_path_count 1] 0]
  if {$path_end eq ""} {
    continue
  }
  set delay [expr {[get_property [get_pins $last/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  if {[get_property $path_end slack] - $delay >= $::env(PSU_ECO_HOLD_KEEP)} {
    lappend spare_buffers {*}$members
    incr spare_chains
  }
}

# The last round recovers nothing
# Its changes are the repairs alone, so that no hold chain, smaller cell or slower flavour that the
# extraction has not seen goes into the final layout.
set recover [expr {$::env(ECO_RECOVER) != 0}]
if {!$recover} {
  set spare_buffers {}
}
set freed_nets {}
foreach name $spare_buffers {
  foreach iterm [signal_pins [dict get $hold_buffers $name]] {
    dict set freed_nets [[$iterm getNet] getName] 1
  }
}
# Name every buffer, since remove_buffers without a name takes out every buffer of the design, and
# stop if any cell but those named went. The command leaves a buffer that it finds constrained.
set removed 0
if {[llength $spare_buffers] > 0} {
  set count_before [llength [$block getInsts]]
  remove_buffers {*}$spare_buffers
  foreach name $spare_buffers {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  if {$count_before - [llength [$block getInsts]] != $removed} {
    error "eco: remove_buffers took out [expr {$count_before - [llength [$block getInsts]]}] cells, of which $removed were named"
  }
}
puts "eco: took out $removed of [llength $spare_buffers] hold buffers of $spare_chains spare chains (of $chain_count) with $::env(PSU_ECO_HOLD_KEEP) ps kept"

# Size down cells with spare slack
# Setup repair before routing sizes cells up on estimated wires, and many of them keep 50 ps and
# more of setup slack on the route. Each logic cell outside the clock network whose output keeps
# PSU_DOWNSIZE_MARGIN of setup slack at the slow corner takes the next smaller cell of its family
# and flavour, the most slack first, and goes back if the slack through it falls under the margin
# or its output slews slower than PSU_DOWNSIZE_SLEW. Cell names that the repairs may not use
# (x1p5, xp33 and the like) do not match the family pattern, so no cell takes one. The slew and
# setup repairs below then see the smaller cells, and the nets of each resized cell are routed
# again.
set size_steps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive flavour]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
      continue
    }
    dict lappend size_steps "$base $flavour" [list [expr {[$master getWidth] * [$master getHeight]}] $master]
  }
}
set smaller {}
dict for {family members} $size_steps {
  set previous ""
  foreach member [lsort -integer -index 0 $members] {
    set master [lindex $member 1]
    if {$previous ne "" && [llength [get_lib_cells -quiet [$previous getName]]] > 0} {
      dict set smaller [$master getName] $previous
    }
    set previous $master
  }
}
set size_candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $smaller $master_name] || [$inst isDoNotTouch]} {
    continue
  }
  set output [lindex [signal_pins $inst] 1]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [get_pins "[string map {\\ \\\\} [$inst getName]]/[[$output getMTerm] getName]"]
  lappend size_candidates [list [get_property $pin slack_max] $inst $pin]
}
if {!$recover} {
  set size_candidates {}
}
set downsized {}
foreach candidate [lsort -real -decreasing -index 0 $size_candidates] {
  lassign $candidate slack inst pin
  if {$slack < $::env(PSU_DOWNSIZE_MARGIN)} {
    break
  }
  set master [$inst getMaster]
  $inst swapMaster [dict get $smaller [$master getName]]
  if {[get_property $pin slack_max] < $::env(PSU_DOWNSIZE_MARGIN) || [get_property $pin slew_max] > $::env(PSU_DOWNSIZE_SLEW)} {
    $inst swapMaster $master
  } else {
    dict set downsized [string map {\\ ""} [$inst getName]] [list $inst $master]
  }
}
lassign [restore_on_worst_paths $downsized] restored downsized
puts "eco: sized down [dict size $downsized] of [llength $size_candidates] cells with $::env(PSU_DOWNSIZE_MARGIN) ps of setup slack kept ($restored taken back on the worst paths), [slack_line]"

# Repair slew and setup
# The slew repair keeps 10% below the Liberty limit, since the route's extraction and sign-off's
# differ by a few picoseconds near it. The setup margin is a setting: a margin of 10 ps on the 2-lane
# layout ended 11.5 ps worse after extraction than none, because the larger repair moved more cells
# and its reroute lengthened the input-port paths.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(PSU_ECO_SETUP_MARGIN)

# Sharpen the clock edges near the limit
# The tree is built on estimated wires, which read some routed tree nets up to 24 ps low, and later
# repair sizes up clock gates, which loads their tree nets. Every pin that the clock reaches, tree
# buffers, gates and sinks, is held to 93% of the limit at SS by the repair of the tree stage, on
# the routed wires here. New buffers and new sizes are only estimated until the next extraction,
# so the second round checks this one's.
set clock_aim [expr {0.93 * $::clock_slew_limit}]
source flow/clock_slew.tcl
proc estimate_clock_parasitics {} {
}
repair_clock_slew $clock_aim 3 eco 1

# Repair hold after the clock edges are sized, since larger clock drivers move the capture times
repair_timing -hold -hold_margin $::env(PSU_ECO_HOLD_MARGIN)

# Move cells to a slower threshold flavour where the routed paths keep their slack
# An SLVT cell leaks several times what its LVT twin does and spends about a third more energy in
# each switching edge, and an LVT cell about a tenth more than its RVT twin. The twins have the same
# layout, so a swap needs no new wires. Each logic cell and scan flop outside the clock network is
# swapped, the one with the most setup slack first, and swapped back if the worst setup slack at
# any of its pins then falls under the pass's margin at the slow corner: SLVT to LVT first
# (PSU_VT_SWAP_MARGIN), then LVT to RVT (PSU_RVT_SWAP_MARGIN). Placement's mark that keeps port
# buffers from repair is lifted for the swap alone, since the buffer itself stays.
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slack [get_property [get_pins "[string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
proc swap_flavour {from to margin} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master] || [regexp {^(DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master]} {
      continue
    }
    set output [lindex [signal_pins $inst] 1]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend candidates [list [cell_slack $inst] $inst]
  }
  set swapped {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst
    if {$slack < $margin} {
      break
    }
    set master [$inst getMaster]
    regsub "_$from\$" [$master getName] "_$to" twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    if {[cell_slack $inst] < $margin} {
      $inst swapMaster $master
    } else {
      dict set swapped [string map {\\ ""} [$inst getName]] [list $inst $master]
    }
    $inst setDoNotTouch $kept
  }
  lassign [restore_on_worst_paths $swapped] restored swapped
  puts "eco: swapped [dict size $swapped] of [llength $candidates] cells from _$from to _$to with $margin ps of setup slack kept ($restored taken back on the worst paths), [slack_line]"
}
puts "eco: before the threshold swaps, [slack_line]"
if {$recover} {
  swap_flavour SL L $::env(PSU_VT_SWAP_MARGIN)
  swap_flavour L R $::env(PSU_RVT_SWAP_MARGIN)
}

# Repair slew again after the sizes and flavours changed
# A slower flavour also gives a slower edge: on the first recording layout of release 1.1 one pin
# read 331.9 ps at SS against Liberty's 320 ps after the second round's swaps.
repair_design -slew_margin 10 -cap_margin 10
puts "eco: after the last slew repair, [slack_line]"

detailed_placement
check_placement

# Free the wires of every net that touches a new, moved or resized cell
# A threshold swap keeps the cell's layout, so it frees no wire.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [layout_of $inst]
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
foreach name [dict keys $freed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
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
