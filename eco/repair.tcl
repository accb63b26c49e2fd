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

detailed_placement
lock_start_cells RESTORE
check_placement
check_start_places "the repairs"

# Route the nets of new, moved or resized cells again
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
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
