# Hand-off views

set stage $::env(VIEWS_STAGE)
set part $::env(VIEWS_PART)
set view_dir $::env(VIEWS_DIR)
set scratch_dir $::env(VIEWS_SCRATCH)
set checkpoint $::env(RESULT_DIR)/$stage.odb
set spef_file $view_dir/psu.spef
set log_file $::env(REPORT_DIR)/views_$part.rpt
file mkdir $view_dir $scratch_dir
file delete $log_file

# Log each view with its time and size
proc log_view {file seconds} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file was not written"
  }
  set line [format "%-32s %12d bytes %6d s" [file tail $file] [file size $file] $seconds]
  set log [open $::log_file a]
  puts $log $line
  close $log
  puts "views: $line"
}

# Copy an SDC with its sourced files in line
# The lines of set_driving_cell are left out. The timing model would count the driver of the clock
# port into every arc, which makes hold at the top look better than flat timing does.
proc flatten_sdc {file} {
  set text ""
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      append text "# $line\n" [flatten_sdc $included]
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
      append text "# driver left out: $line\n"
    } else {
      append text "$line\n"
    }
  }
  close $input
  return $text
}

# Write the abstract from the layout
# Supply pins are the M9 straps alone, since the SoC grid lands on M9 and everything below it is the
# block's own. M1 to M8 are obstructed over the whole outline. M8 is closed too, because the block
# keeps M8 and M9 for power and its M8 straps leave gaps of only 1.4 um, so a top wire there would
# gain little and would pin the mesh to its present widths. M9 and Pad stay open between the straps.
proc write_block_lef {block file} {
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: outline does not start at 0 0"
  }
  set width [expr {[$die xMax] / $dbu}]
  set height [expr {[$die yMax] / $dbu}]
  set output [open $file w]
  puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $output "MACRO psu"
  puts $output "  CLASS BLOCK ;"
  puts $output "  FOREIGN psu 0 0 ;"
  puts $output "  ORIGIN 0 0 ;"
  puts $output [format "  SIZE %.3f BY %.3f ;" $width $height]
  puts $output "  SYMMETRY X Y ;"

  # Write the signal pins as placed
  set signal_count 0
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [box_text $box $dbu]
      }
    }
    if {[llength $shapes] == 0} {
      error "views: pin [$bterm getName] has no shape"
    }
    puts $output "  PIN [$bterm getName]"
    puts $output "    DIRECTION [$bterm getIoType] ;"
    puts $output "    USE [$bterm getSigType] ;"
    puts $output "    PORT"
    foreach {layer rect} $shapes {
      puts $output "      LAYER $layer ;\n        RECT $rect ;"
    }
    puts $output "    END\n  END [$bterm getName]"
    incr signal_count
  }

  # Write the supply pins from the M9 straps
  foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend rects [box_text $box $dbu]
        }
      }
    }
    if {[llength $rects] == 0} {
      error "views: $name has no strap on M9"
    }
    puts $output "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
    set rects [lsort -real -index 0 [lsort -unique $rects]]
    foreach rect $rects {
      puts $output "        RECT $rect ;"
    }
    puts $output "    END\n  END $name"
    puts "views: $name has [llength $rects] straps on M9"
  }

  # Obstruct M1 to M8 over the outline
  puts $output "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    puts $output [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
  }
  puts $output "  END\nEND psu\n\nEND LIBRARY"
  close $output
  puts "views: abstract has $signal_count signal pins, [format %.3f $width] x [format %.3f $height] um"
}

proc box_text {box dbu} {
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set corner_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
if {$part ne "abstract" && ![dict exists $corner_libs $part]} {
  error "views: no part $part, expected abstract, slow, fast or typical"
}
set library_var [expr {$part eq "abstract" ? "SLOW_LIBS" : [dict get $corner_libs $part]}]

# Read the checkpoint at one corner
set start [clock seconds]
read_db $checkpoint
foreach lib $::env($library_var) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "views: read $checkpoint for $part in [expr {[clock seconds] - $start}] s, routed $routed"

if {$part eq "abstract"} {
  # Write the abstract
  file delete $view_dir/psu.lef $view_dir/psu.v $view_dir/psu.sdc
  set start [clock seconds]
  write_block_lef $block $view_dir/psu.lef
  log_view $view_dir/psu.lef [expr {[clock seconds] - $start}]

  # Write the netlist without taps and fillers
  set start [clock seconds]
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/psu.v
  log_view $view_dir/psu.v [expr {[clock seconds] - $start}]

  # Extract the routed wires
  # ASAP7 has one set of extraction rules, so one SPEF serves the slow, fast and typical corners.
  file delete $spef_file
  if {$routed} {
    set start [clock seconds]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    log_view $spef_file [expr {[clock seconds] - $start}]
    read_spef $spef_file
  } else {
    estimate_parasitics -global_routing
  }

  # Write the functional constraints as the timer holds them
  # The port budgets and reset bounds are resolved against the mean clock arrival at the slow corner,
  # so the copy needs neither the constraint files nor the sign-off command's SDC procedures.
  set start [clock seconds]
  set ::clock_tree_built 1
  read_sdc $::env(SYNTH_SDC)
  write_sdc -no_timestamp $view_dir/psu.sdc
  log_view $view_dir/psu.sdc [expr {[clock seconds] - $start}]

  if {!$routed} {
    error "views: $stage is not routed, so no extracted SPEF was written"
  }
} else {
  # Annotate the wires
  set start [clock seconds]
  if {[file exists $spef_file] && [file mtime $spef_file] >= [file mtime $checkpoint]} {
    read_spef $spef_file
    set parasitics "read from psu.spef"
  } elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics "extracted"
  } else {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  }
  puts "views: parasitics $parasitics in [expr {[clock seconds] - $start}] s"

  # Write the constraints without drivers
  set sdc_file $scratch_dir/func_no_driver.sdc
  set output [open $sdc_file w]
  puts -nonewline $output [flatten_sdc $::env(SYNTH_SDC)]
  close $output
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # Write the timing model
  set start [clock seconds]
  set lib_file $view_dir/psu_$part.lib
  file delete $lib_file
  write_timing_model -library_name psu_$part -cell_name psu $lib_file
  log_view $lib_file [expr {[clock seconds] - $start}]
  set log [open $log_file a]
  puts $log "parasitics $parasitics, checkpoint $stage"
  close $log
}
puts "views: $part done"
