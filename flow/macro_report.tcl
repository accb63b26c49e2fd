# SRAM clock lead and timing report

set stage [expr {[info exists ::env(MACRO_STAGE)] ? $::env(MACRO_STAGE) : "9_final"}]
set corner $::env(MACRO_CORNER)
set database $::env(RESULT_DIR)/$stage.odb
set spef_file $::env(RESULT_DIR)/$stage.spef
foreach file [list $database $spef_file] {
  if {![file isfile $file]} {
    error "macro_report: no $file"
  }
}

# Read the routed checkpoint at one corner
read_db $database
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Time each macro against its wrapper registers
# The lead is the early clock arrival at the register that launches the macro's worst hold path
# less the early arrival at the macro's clock pin. The launch delay is that path's data delay from
# the register's clock pin to the macro pin. Write setup is the worst setup slack into the macro,
# read setup the worst out of it.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ \\\\} [$inst getName]]
  set inputs [get_pins -filter "direction == input" $name/*]
  set outputs [get_pins -filter "direction == output" $name/*]
  set hold [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1] 0]
  set write [lindex [find_timing_paths -path_delay max -to $inputs -group_path_count 1] 0]
  set read [lindex [find_timing_paths -path_delay max -from $outputs -group_path_count 1] 0]
  if {$hold eq "" || $write eq "" || $read eq ""} {
    error "macro_report: [$inst getName] has no timed path in or out"
  }
  set launch_pin [get_pins -of_objects [get_cells -of_objects [get_property $hold startpoint]] -filter "lib_pin_name == CLK"]
  set launch [get_property $launch_pin arrival_min_rise]
  set macro_clock [get_property [get_pins $name/clk] arrival_min_rise]
  lappend rows [format "%-46s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" [string map {\\ ""} [$inst getName]] \
    [expr {$launch - $macro_clock}] $macro_clock [expr {[get_property $hold arrival] - $launch}] \
    [get_property $hold slack] [get_property $write slack] [get_property $read slack]]
}
if {[llength $rows] != 24} {
  error "macro_report: found [llength $rows] macros, expected 24"
}

# Write the table
set report [open $::env(REPORT_DIR)/macro_timing_$corner.rpt w]
puts $report "SRAM clock lead and timing of $database at the $corner corner, functional constraints, in ps"
puts $report [format "%-46s %7s %7s %7s %7s %7s %7s" macro lead clock launch hold write read]
foreach row [lsort $rows] {
  puts $report $row
}
close $report
puts "macro_report: wrote $::env(REPORT_DIR)/macro_timing_$corner.rpt"
