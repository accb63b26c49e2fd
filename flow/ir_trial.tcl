# Static IR trial on the placed design

# Read the placed design at the typical corner
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_def $::env(RESULT_DIR)/4_place.def
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Give M8, M9 and their vias a resistance
# The kit gives none for them, so the trial takes those of the layers below, as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {M8 0.401 M9 0.401 V8 6.3} {
  if {[[$tech findLayer $layer] getResistance] == 0} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Estimate the power with default activity
# Default activity has no clock tree and does not know the workload, so the drop is scaled to the top
# of the plan's 70 to 120 mW estimate. The static solution is linear in the current, so scaling the
# drop is the same as scaling every cell's power.
set block [ord::get_db_block]
report_power > $::env(REPORT_DIR)/ir_trial_power.rpt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set target [expr {$::env(PSU_PEAK_MW) * 1e-3}]
set scale [expr {$target / $total}]
set report [open $::env(REPORT_DIR)/ir_trial.rpt w]
puts $report [format "estimated power %.1f mW, drop scaled by %.2f to %.1f mW" [expr {$total * 1e3}] $scale [expr {$total * $scale * 1e3}]]
puts "ir_trial: estimated power [format %.1f [expr {$total * 1e3}]] mW, scale [format %.2f $scale]"

# Feed each rail at its bumps
# Every M9 strap of the rail under a bump's 16 um landing gets four feed points along the landing.
set supply $::env(PSU_SUPPLY_V)
set landing 16.0
set dbu [$block getDefUnits]
set bumps {}
set bump_file [open $::env(RESULT_DIR)/bumps.txt]
while {[gets $bump_file line] >= 0} {
  lappend bumps {*}$line
}
close $bump_file
set sign_off_sources [open $::env(REPORT_DIR)/power_sources.toml w]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
    }
  }
  set sources [open $::env(REPORT_DIR)/ir_$rail.vsrc w]
  set points {}
  set count 0
  foreach {bump_net x y} $bumps {
    if {$bump_net ne $rail} continue
    foreach strap $straps {
      lassign $strap strap_x strap_width
      if {abs($strap_x - $x) > ($landing + $strap_width) / 2.0} continue
      foreach dy {-6.0 -2.0 2.0 6.0} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $strap_x [expr {$y + $dy}] $strap_width [expr {$rail eq "VDD" ? $supply : 0.0}]]
        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        incr count
      }
    }
  }
  close $sources
  puts $sign_off_sources "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
  puts "ir_trial: $rail fed at $count points"

  # Solve and find the worst drop
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $rail -vsrc $::env(REPORT_DIR)/ir_$rail.vsrc -voltage_file $::env(REPORT_DIR)/ir_$rail.csv
  set worst 0.0
  set where ""
  set csv [open $::env(REPORT_DIR)/ir_$rail.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$scale * ($rail eq "VDD" ? $supply - $volts : $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $csv
  set line [format "%s worst drop %.2f mV (%.2f%% of %.2f V) at %s, fed at %d points; %.2f mV at the estimate itself" \
    $rail [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $where $count [expr {$worst * 1e3 / $scale}]]
  puts $report $line
  puts "ir_trial: $line"
}
close $report
close $sign_off_sources
