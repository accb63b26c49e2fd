# Clock tree report, one corner a session

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_final"}]
set corner $::env(CLOCK_CORNER)
set corner_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
if {![dict exists $corner_libs $corner]} {
  error "clock_report: no corner $corner, expected slow, fast or typical"
}
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $::env(SYNTH_SDC)}]
set row_file $::env(CLOCK_ROW_DIR)/$corner.row
set detail_file $::env(REPORT_DIR)/clock_tree_$corner.rpt
file delete $row_file $detail_file

# Read the checkpoint at this corner alone
read_db $::env(RESULT_DIR)/$stage.odb
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate the wires
# The extracted SPEF of the hand-off views is taken when it is newer than the checkpoint. A routed
# checkpoint without it is extracted here, and an unrouted one is estimated from its global routes.
set block [ord::get_db_block]
set spef_file $::env(RESULT_DIR)/views/psu.spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef_file] && [file mtime $spef_file] >= [file mtime $::env(RESULT_DIR)/$stage.odb]} {
  read_spef $spef_file
  set parasitics "spef"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -global_routing
  set parasitics "groute"
}
puts "clock_report: $stage at $corner, parasitics $parasitics"

# Propagate the clock under the functional constraints
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [get_clocks -quiet clk]] != 1} {
  error "clock_report: $sdc_file defines no clock clk"
}

# Split the clk sinks into registers and macros
set register_arrivals {}
set sram_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "clock_report: no clk arrival at [get_full_name $pin]"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "fakeram_256x128"} {
    lappend sram_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
puts "clock_report: [llength $register_arrivals] register and [llength $sram_arrivals] SRAM clock pins on clk"
if {[llength $register_arrivals] == 0} {
  error "clock_report: no register is clocked by clk"
}
if {[llength $sram_arrivals] != 24} {
  error "clock_report: [llength $sram_arrivals] SRAM clock pins on clk, expected 24"
}

# Minimum, mean and maximum of a list
proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}
lassign [spread $register_arrivals] register_min register_mean register_max
lassign [spread $sram_arrivals] sram_min sram_mean sram_max

# Find the worst slew on the clk tree
# Every pin that carries clk counts: the port, tree buffers, clock gates and sink pins.
set clock_pins 0
set slow_pins {}
set worst_slew -1.0
set worst_pin ""
foreach pin [concat [get_ports clk] [get_pins -hierarchical *]] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {"clk" ni $names} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew > $::env(PSU_CLOCK_SLEW_PS)} {
    lappend slow_pins [format "%.1f ps %s" $slew [get_full_name $pin]]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  error "clock_report: no pin carries clk"
}
puts "clock_report: $clock_pins pins carry clk, worst slew [format %.1f $worst_slew] ps at $worst_pin"
puts "clock_report: [llength $slow_pins] pins over $::env(PSU_CLOCK_SLEW_PS) ps at $corner"
foreach line [lsort -decreasing -real -index 0 $slow_pins] {
  puts "clock_report:   $line"
}

# Write the corner's row
set figures [list $register_min $register_mean $register_max [expr {$register_max - $register_min}] \
  $sram_min $sram_mean $sram_max $worst_slew]
foreach figure $figures {
  if {![string is double -strict $figure]} {
    error "clock_report: figure '$figure' at $corner is not a number"
  }
}
set row [format "%-8s %-10s %7d %7.1f %7.1f %7.1f %6.1f %5d %7.1f %7.1f %7.1f %7.1f  %s" $corner $parasitics \
  [llength $register_arrivals] $register_min $register_mean $register_max [expr {$register_max - $register_min}] \
  [llength $sram_arrivals] $sram_min $sram_mean $sram_max $worst_slew $worst_pin]
set report [open $row_file w]
puts $report $row
close $report
puts "clock_report: $row"

# Keep the timer's own view beside it
set details [open $detail_file w]
puts $details "$stage at $corner, parasitics $parasitics, constraints $sdc_file"
puts $details $row
close $details
report_clock_latency -clock clk -digits 1 >> $detail_file
report_clock_skew -clock clk -digits 1 >> $detail_file
report_clock_skew -hold -clock clk -digits 1 >> $detail_file
puts "clock_report: done"
