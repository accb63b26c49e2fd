# Consumer check of the hand-off views

set part $::env(VIEWS_CHECK_PART)
set view_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_SCRATCH)/check
set section_file $check_dir/$part.section
set top_db $check_dir/views_top.odb
set corners $::env(VIEWS_CHECK_CORNERS)
file mkdir $check_dir
file delete $section_file
set lines {}
set failures 0

# Record a line of the section
proc note {text} {
  lappend ::lines $text
  puts "views-check: $::part: $text"
}

proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

# Write the section and leave with its verdict
proc finish {} {
  set status [expr {$::failures == 0 ? "pass" : "fail"}]
  set output [open $::section_file w]
  puts $output "\[$::part\]"
  foreach line $::lines {
    puts $output "  $line"
  }
  puts $output "  status $status"
  close $output
  puts "views-check: $::part $status"
  exit [expr {$::failures == 0 ? 0 : 1}]
}

# Read one view, and record whether it was read
proc read_view {command file} {
  if {![file exists $file]} {
    fail "not read: $file is missing"
    return 0
  }
  if {[catch {$command $file} message]} {
    fail "not read: $file ($message)"
    return 0
  }
  note "read [file tail $file]"
  return 1
}

# Read the kit's Liberty and the block's model of one corner
proc read_corner_libraries {corner} {
  set variables [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
  if {![dict exists $variables $corner]} {
    fail "no corner $corner"
    finish
  }
  set count 0
  foreach lib $::env([dict get $variables $corner]) {
    if {[catch {read_liberty $lib} message]} {
      fail "not read: $lib ($message)"
    } else {
      incr count
    }
  }
  note "read $count kit Liberty files at $corner"
  if {![read_view read_liberty $::view_dir/psu_$corner.lib]} {
    finish
  }
  if {[catch {get_lib_cells psu_$corner/psu} cell] || [llength $cell] != 1} {
    fail "psu_$corner.lib holds no cell psu"
    finish
  }
}

# Compare the model's pins with the abstract's
proc compare_pins {corner master} {
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins psu_$corner/psu/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set missing_lef {}
  set mismatched {}
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      lappend missing_lef $name
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend mismatched $name
    }
  }
  set missing_lib {}
  foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} {
      lappend missing_lib $name
    }
  }
  note "pins: [dict size $lef_pins] in the abstract, [dict size $lib_pins] in psu_$corner.lib"
  if {[llength $missing_lef] > 0} {
    fail "pins of the model missing from the abstract: [lrange $missing_lef 0 9]"
  }
  if {[llength $missing_lib] > 0} {
    fail "pins of the abstract missing from the model: [lrange $missing_lib 0 9]"
  }
  if {[llength $mismatched] > 0} {
    fail "pins with another direction in the model: [lrange $mismatched 0 9]"
  }
}

# Centre of a pin of the block on the top, in um
proc pin_centre {pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst u_psu] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "the placed block has no pin $pin"
    finish
  }
  set box [$iterm getBBox]
  set dbu [expr {double([$block getDefUnits])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

if {$part eq "build"} {
  file delete $top_db

  # Read the technology, the cells and the abstract
  if {![read_view read_lef $::env(TECH_LEF)]} {
    finish
  }
  foreach lef $::env(CELL_LEFS) {
    read_view read_lef $lef
  }
  if {![read_view read_lef $view_dir/psu.lef]} {
    finish
  }
  set master [[ord::get_db] findMaster psu]
  if {$master eq "NULL"} {
    fail "psu.lef holds no macro psu"
    finish
  }

  # Check the macro's class, size and supply pins
  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set block_width [expr {[$master getWidth] / $dbu}]
  set block_height [expr {[$master getHeight] / $dbu}]
  note "macro psu: class [$master getType], [format %.3f $block_width] x [format %.3f $block_height] um"
  if {[$master getType] ne "BLOCK"} {
    fail "psu is no BLOCK"
  }
  if {[$master getOrigin] ne {0 0}} {
    fail "psu has its origin at [$master getOrigin], not 0 0"
  }
  foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
      fail "no supply pin $supply"
      continue
    }
    set layers {}
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr count
      }
    }
    note "supply pin $supply: $count shapes on [lsort -unique $layers]"
    if {$count == 0 || [lsort -unique $layers] ne "M9"} {
      fail "supply pin $supply is not on M9 alone"
    }
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  note "obstructions over the whole outline on [lsort -unique $obstructed]"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
      fail "$layer is not obstructed over the whole outline"
    }
  }

  # Link the test top at the slow corner
  set first_corner [lindex $corners 0]
  read_corner_libraries $first_corner
  compare_pins $first_corner $master
  if {![read_view read_verilog $::env(VIEWS_CHECK_TOP)]} {
    finish
  }
  if {[catch {link_design psu_views_top} message]} {
    fail "the test top does not link ($message)"
    finish
  }
  set block [ord::get_db_block]
  note "linked psu_views_top: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # Make a die 17.28 um larger than the block on every side
  # The margin is a multiple of the row height, the site and every routing pitch up to M7, so the
  # block's pins stay on the top's tracks.
  set margin 17.28
  set die_width [expr {$block_width + 2 * $margin}]
  set die_height [expr {$block_height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]] -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  note [format "die %.3f x %.3f um" $die_width $die_height]

  # Place the block
  set macro [$block findInst u_psu]
  if {[catch {place_macro -macro_name u_psu -location [list $margin $margin] -orientation R0 -exact} message]} {
    fail "the block cannot be placed ($message)"
    finish
  }
  set location [$macro getLocation]
  set placed_x [expr {[lindex $location 0] / $dbu}]
  set placed_y [expr {[lindex $location 1] / $dbu}]
  note "placed u_psu at ($placed_x, $placed_y), [$macro getOrient], [$macro getPlacementStatus]"
  if {abs($placed_x - $margin) > 1e-6 || abs($placed_y - $margin) > 1e-6} {
    fail "the block did not land at ($margin, $margin)"
    finish
  }

  # Place the cells beside the pins that they drive or load
  # Each entry gives the cell, the block pin and the offset from that pin's centre in um.
  set north [expr {$margin + $block_height}]
  set east [expr {$margin + $block_width}]
  set placements {
    u_channel_launch    ch_tdata[0]        -1.0   4.0
    u_channel_in_buffer ch_tdata[0]        -6.0   4.0
    u_bus_launch        ant_in_data[301]   -8.0   0.0
    u_bus_in_buffer     ant_in_data[301]  -13.0   0.0
    u_result_capture    res_tdata[0]       -1.0  -4.0
    u_result_out_buffer res_tdata[0]       -6.0  -4.0
    u_bus_capture       ant_out_data[300]   6.0   0.0
    u_bus_out_buffer    ant_out_data[300]  11.0   0.0
    u_clock_buffer      clk                 3.0  -4.0
  }
  foreach {name pin dx dy} $placements {
    lassign [pin_centre $pin] x y
    place_inst -name $name -location [list [expr {$x + $dx}] [expr {$y + $dy}]]
  }

  # Place the clock ring's buffers off the block's corners
  set west [expr {$margin - 9.0}]
  set south [expr {$margin - 9.0}]
  place_inst -name u_clock_west -location [list $west $south]
  place_inst -name u_clock_east -location [list [expr {$east + 8.0}] $south]
  place_inst -name u_clock_north -location [list $west [expr {$north + 8.0}]]
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal ($message)"
  }
  note "placed [expr {[llength $placements] / 4 + 3}] cells around the block"

  # Place the top's ports at the die edge beside their cells
  lassign [pin_centre {ch_tdata[0]}] x y
  place_pin -pin_name channel_in -layer M5 -location [list [expr {$x - 8.0}] $die_height] -force_to_die_boundary
  lassign [pin_centre {ant_in_data[301]}] x y
  place_pin -pin_name bus_in -layer M4 -location [list 0 [expr {$y + 2.0}]] -force_to_die_boundary
  lassign [pin_centre {res_tdata[0]}] x y
  place_pin -pin_name result_out -layer M5 -location [list [expr {$x - 8.0}] 0] -force_to_die_boundary
  lassign [pin_centre {ant_out_data[300]}] x y
  place_pin -pin_name bus_out -layer M4 -location [list $die_width [expr {$y + 2.0}]] -force_to_die_boundary
  lassign [pin_centre clk] x y
  place_pin -pin_name clk -layer M5 -location [list $x 0] -force_to_die_boundary

  # Route on M2 to M7, as the block does
  set_routing_layers -signal M2-M7
  if {[catch {global_route -verbose} message]} {
    fail "global route failed ($message)"
    finish
  }
  set drc_file $check_dir/views_top_drc.rpt
  file delete $drc_file
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1

  # Count the router's markers
  set markers 0
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $report
  }
  note "router markers: $markers"
  if {$markers > 0} {
    fail "$markers router markers, listed in $drc_file"
  }
  set wiring_faults [check_wiring -verbose]
  note "wiring faults: $wiring_faults"
  if {$wiring_faults != 0} {
    fail "$wiring_faults wiring faults (opens, dead ends or rings)"
  }

  # List the routed nets with their layers
  set routed 0
  foreach net [$block getNets] {
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "net [$net getName] is not routed"
      continue
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set block_pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq "u_psu"} {
        lappend block_pins [[$iterm getMTerm] getName]
      }
    }
    note [format "routed %-18s %d terminals, %7.1f um on %s, block pins {%s}" [$net getName] $terminals \
      [expr {[$wire getLength] / $dbu}] [lsort -unique $layers] [join $block_pins " "]]
    incr routed
  }
  if {$routed == 0} {
    fail "no net was routed"
  }
  write_db $top_db
  finish
}

if {$part in $corners} {
  # Read the routed top and one corner's views
  if {![file exists $top_db]} {
    fail "not timed: the routed top is missing, so the build step failed"
    finish
  }
  read_db $top_db
  read_corner_libraries $part
  compare_pins $part [[ord::get_db] findMaster psu]
  if {![read_view read_sdc $::env(VIEWS_CHECK_SDC)]} {
    finish
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # Time the paths into and out of the model
  set paths {
    channel_in  {-from u_channel_launch/CLK}          {-to u_psu/ch_tdata[0]}
    bus_in      {-from u_bus_launch/CLK}              {-to u_psu/ant_in_data[301]}
    result_out  {-through u_psu/res_tdata[0]}         {-to u_result_capture/D}
    bus_out     {-through u_psu/ant_out_data[300]}    {-to u_bus_capture/D}
  }
  foreach {name from to} $paths {
    foreach {check delay} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -path_delay $delay {*}$from {*}$to -format full -digits 1
      set text [sta::redirect_string_end]
      set report_file $::check_dir/${part}_${name}_$check.rpt
      set output [open $report_file w]
      puts $output $text
      close $output
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
        fail "$name $check: no constrained path, so the model lacks the arc ([file tail $report_file])"
        continue
      }
      regexp {Startpoint: (\S+)} $text -> startpoint
      regexp {Endpoint: (\S+)} $text -> endpoint
      if {![string match "u_psu*" $startpoint] && ![string match "u_psu*" $endpoint]} {
        fail "$name $check: the path neither starts nor ends in the block"
      }
      note [format "path %-10s %-5s slack %8.1f ps %-8s %s -> %s" $name $check $slack $verdict $startpoint $endpoint]
    }
  }
  finish
}

if {$part eq "summary"} {
  # Join the sections into one report
  set report_file $::env(REPORT_DIR)/views_check.rpt
  set output [open $report_file w]
  puts $output "Consumer check of the views in $view_dir"
  puts $output "Test top [file tail $::env(VIEWS_CHECK_TOP)], constraints [file tail $::env(VIEWS_CHECK_SDC)]"
  puts $output "Bump map $::env(VIEWS_CHECK_BUMPS)\n"
  foreach file [concat psu.lef [lmap corner $corners {string cat psu_$corner.lib}]] {
    set path $view_dir/$file
    if {[file exists $path]} {
      puts $output [format "%-20s %10d bytes" $file [file size $path]]
    } else {
      puts $output [format "%-20s missing" $file]
    }
  }
  puts $output ""

  # Require every section, with its status and its main lines
  set required [dict create build {{router markers:} {wiring faults:} {placed u_psu} {routed }}]
  foreach corner $corners {
    dict set required $corner {{path channel_in setup} {path channel_in hold} {path result_out setup} {path result_out hold}}
  }
  dict set required bumps {{rail VDD:} {rail VSS:} {checkerboard } {landing VDD } {landing VSS }}
  dict for {section keys} $required {
    set file $check_dir/$section.section
    if {![file exists $file]} {
      puts $output "\[$section\]\n  not run\n  status fail\n"
      fail "section $section is missing"
      continue
    }
    set input [open $file]
    set text [read $input]
    close $input
    puts $output $text
    if {![regexp {\n  status (pass|fail)\n} $text -> status]} {
      fail "section $section has no status"
    } elseif {$status ne "pass"} {
      fail "section $section failed"
    }
    foreach key $keys {
      if {[string first "  $key" $text] < 0} {
        fail "section $section lacks its line '$key'"
      }
    }
  }
  set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
  foreach line $lines {
    puts $output $line
  }
  puts $output "views check $verdict"
  close $output
  puts "views-check: report in $report_file"
  puts "views-check: $verdict"
  exit [expr {$failures == 0 ? 0 : 1}]
}

fail "no part $part, expected build, summary or one of $corners"
finish
