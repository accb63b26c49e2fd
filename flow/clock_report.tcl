# Clock tree report, one corner and mode a session

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_final"}]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set corner_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
if {![dict exists $corner_libs $corner]} {
  error "clock_report: no corner $corner, expected slow, fast or typical"
}
if {![string is double -strict $::env(PSU_CLOCK_SLEW_PS)]} {
  error "clock_report: PSU_CLOCK_SLEW_PS '$::env(PSU_CLOCK_SLEW_PS)' is not a number"
}
set sdc_file constraints/$mode.sdc
if {![file isfile $sdc_file]} {
  error "clock_report: no constraints $sdc_file for mode $mode"
}
set row_file $::env(CLOCK_ROW_DIR)/$corner.$mode.row
set detail_file $::env(REPORT_DIR)/clock_tree_$corner.rpt
file delete $row_file
if {$mode eq "func"} {
  file delete $detail_file
}

# Read the checkpoint at this corner alone
set database $::env(RESULT_DIR)/$stage.odb
if {![file isfile $database]} {
  error "clock_report: no database $database"
}
read_db $database
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate the wires
# A routed checkpoint is timed only on its own extracted SPEF, or on the hand-off view's, whichever
# is found first and is not older than the database. An unrouted one is estimated from its global
# routes.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_file ""
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$::env(RESULT_DIR)/views"}]
foreach candidate [list $::env(RESULT_DIR)/$stage.spef $views_dir/psu.spef] {
  if {[file isfile $candidate] && [file mtime $candidate] >= [file mtime $database]} {
    set spef_file $candidate
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "spef"
} elseif {$routed} {
  error "clock_report: $database is routed but neither $::env(RESULT_DIR)/$stage.spef nor $views_dir/psu.spef is as new as itself"
} else {
  estimate_parasitics -global_routing
  set parasitics "groute"
}
puts "clock_report: $database at $corner, parasitics $parasitics [expr {$spef_file ne "" ? "from $spef_file" : ""}]"

# Propagate the clocks under the mode's constraints
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [get_clocks -quiet clk]] != 1} {
  error "clock_report: $sdc_file defines no clock clk"
}

# Take the clock transition limit of this corner
# The constraints hold the tree to their clock-path limit at SS and FF, and the kit's clock bar of
# PSU_CLOCK_SLEW_PS holds it at TT.
if {$corner eq "typical"} {
  set slew_limit $::env(PSU_CLOCK_SLEW_PS)
} elseif {[info exists ::clock_slew_limit] && [string is double -strict $::clock_slew_limit]} {
  set slew_limit $::clock_slew_limit
} else {
  error "clock_report: $sdc_file sets no clock_slew_limit"
}

# Find the SRAM wrappers from their macros
set macros {}
set wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set macros $name 1
    regsub {\.[^.]+$} $name {} wrapper
    dict set wrappers $wrapper [lindex [split $wrapper .] 0]
  }
}
puts "clock_report: [dict size $macros] macros in [dict size $wrappers] wrappers"

# Find the port registers
# Only ports that the functional constraints time count, so the scan ports and the clocks stay out.
# On the input side only a D pin counts, so scan enables, scan inputs and asynchronous clears do not
# make a port register.
set port_registers {}
set timed_ports 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]] == 0} {
      continue
    }
    incr timed_ports
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  } elseif {$direction eq "output"} {
    if {[llength [find_timing_paths -to $port -path_delay max -group_path_count 1]] == 0} {
      continue
    }
    incr timed_ports
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}
puts "clock_report: $timed_ports timed ports reach [dict size $port_registers] registers"

# Sort the clk sinks into groups
# Each register goes to the first group that takes it. The bus stages sit on the pass-through
# ports, so they come ahead of the other port registers.
set groups {sram bus port lane ctb bstore other}
foreach group $groups {
  dict set arrivals $group {}
}
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "clock_report: no clk arrival at [get_full_name $pin]"
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $macros $inst]} {
    set group sram
    dict set macro_arrival $inst $arrival
  } elseif {[string match u_ant.* $inst]} {
    set group bus
  } elseif {[dict exists $port_registers $inst]} {
    set group port
  } elseif {[string match *u_lane.* $inst]} {
    set group lane
  } else {
    set group other
    foreach {wrapper unit} $wrappers {
      if {[string first $wrapper. $inst] == 0} {
        set group [dict get {u_ctb ctb u_bstore bstore} $unit]
        dict lappend wrapper_arrivals $wrapper $arrival
        break
      }
    }
  }
  dict lappend arrivals $group $arrival
  if {$group ne "sram"} {
    lappend register_arrivals $arrival
  }
}
foreach group $groups {
  if {[llength [dict get $arrivals $group]] == 0} {
    error "clock_report: group $group is empty at $corner"
  }
}
if {[llength [dict get $arrivals sram]] != 24} {
  error "clock_report: [llength [dict get $arrivals sram]] SRAM clock pins on clk, expected 24"
}
puts "clock_report: [llength $register_arrivals] register and 24 SRAM clock pins on clk"

# Minimum, mean and maximum of a list
proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}
set register_mean [lindex [spread $register_arrivals] 1]

# Find the worst slew on the clock trees
# Every pin that a clock reaches counts, inputs and outputs alike: the ports, tree buffers, clock
# gates, muxes and sink pins. The timer's is_clock marks only the sink pins, so the clocks that
# reach a pin decide.
set clock_pins 0
set slow_pins {}
set worst_slew -1.0
set worst_pin ""
foreach pin [concat [get_ports {clk tck}] [get_pins -hierarchical *]] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_report: no slew at [get_full_name $pin]"
  }
  if {$slew > $slew_limit} {
    lappend slow_pins [format "%.1f ps %s" $slew [get_full_name $pin]]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  error "clock_report: no pin carries a clock"
}
puts "clock_report: $clock_pins pins carry a clock in $mode, worst slew [format %.1f $worst_slew] ps at $worst_pin"
puts "clock_report: [llength $slow_pins] pins over $slew_limit ps at $corner in $mode"
foreach line [lsort -decreasing -real -index 0 $slow_pins] {
  puts "clock_report:   $line"
}
set slew_row [format "%-8s slew   %-7s worst %.1f ps at %s, %d of %d clock pins over %.1f ps" $corner $mode $worst_slew \
  $worst_pin [llength $slow_pins] $clock_pins $slew_limit]

# Other modes give the slew row alone
if {$mode ne "func"} {
  set report [open $row_file w]
  puts $report $slew_row
  close $report
  set details [open $detail_file a]
  puts $details $slew_row
  foreach line [lsort -decreasing -real -index 0 $slow_pins] {
    puts $details "  $line"
  }
  close $details
  puts "clock_report: $slew_row"
  puts "clock_report: done"
  exit
}

# Compare each macro with its own wrapper registers
# The macro gates hang on early tree buffers on purpose, so a macro ahead of its wrapper is the
# useful skew that the macro input hold takes, not a fault of the tree.
set leads {}
set macro_lines {}
foreach {macro arrival} $macro_arrival {
  regsub {\.[^.]+$} $macro {} wrapper
  if {![dict exists $wrapper_arrivals $wrapper]} {
    error "clock_report: wrapper $wrapper of $macro has no registers on clk"
  }
  set wrapper_mean [lindex [spread [dict get $wrapper_arrivals $wrapper]] 1]
  lappend leads [expr {$wrapper_mean - $arrival}]
  lappend macro_lines [format "%-48s %7.1f %7.1f %7.1f" $macro $arrival $wrapper_mean [expr {$wrapper_mean - $arrival}]]
}
set early 0
foreach lead $leads {
  if {$lead > 0.0} {
    incr early
  }
}
lassign [spread $leads] lead_min lead_mean lead_max

# Write the corner's rows
set rows {}
foreach group [concat $groups registers] {
  set values [expr {$group eq "registers" ? $register_arrivals : [dict get $arrivals $group]}]
  lassign [spread $values] low mean high
  foreach figure [list $low $mean $high] {
    if {![string is double -strict $figure]} {
      error "clock_report: figure '$figure' of $group at $corner is not a number"
    }
  }
  lappend rows [format "%-8s %-6s %-10s %6d %7.1f %7.1f %7.1f %6.1f %7.1f" $corner $parasitics $group \
    [llength $values] $low $mean $high [expr {$high - $low}] [expr {$mean - $register_mean}]]
}
lappend rows $slew_row
lappend rows [format "%-8s note   SRAM clocks are early by design, as useful skew for the macro input hold: %d of 24 macros lead their wrapper registers, by %.1f ps on average (%.1f to %.1f ps)" \
  $corner $early $lead_mean $lead_min $lead_max]
set report [open $row_file w]
puts $report [join $rows \n]
close $report
foreach row $rows {
  puts "clock_report: $row"
}

# Keep the timer's own view beside it
set details [open $detail_file w]
puts $details "$database at $corner, parasitics $parasitics, constraints $sdc_file"
puts $details [join $rows \n]
foreach line [lsort -decreasing -real -index 0 $slow_pins] {
  puts $details "  $line"
}
puts $details ""
puts $details [format "%-48s %7s %7s %7s" macro clk wrapper lead]
puts $details [join $macro_lines \n]
close $details
report_clock_latency -clock clk -digits 1 >> $detail_file
report_clock_skew -clock clk -digits 1 >> $detail_file
report_clock_skew -hold -clock clk -digits 1 >> $detail_file
puts "clock_report: done"
