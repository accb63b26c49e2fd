# Placement, scan stitching and repair

source flow/common.tcl
read_checkpoint 3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find the logic centre between the macro fields
set sram_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set sram_x [lsort -integer $sram_x]
set centre_x0 0
set centre_x1 0
foreach left [lrange $sram_x 0 end-1] right [lrange $sram_x 1 end] {
  if {$right - $left > $centre_x1 - $centre_x0} {
    set centre_x0 $left
    set centre_x1 $right
  }
}

# Fence the bus stages
# Stage 1 sits at the west side of the logic centre and stage 2 at its east side, so that each bit
# crosses the block at the height of its pins.
set fence [expr {round($::env(PSU_FENCE) * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]
set fences [list stage1 [list [expr {$centre_x0 + $margin}] [expr {$centre_x0 + $margin + $fence}]] \
                 stage2 [list [expr {$centre_x1 - $margin - $fence}] [expr {$centre_x1 - $margin}]]]
dict for {stage span} $fences {
  set region [odb::dbRegion_create $block bus_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]
  set group [odb::dbGroup_create $region bus_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_ant.${stage}_*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "place: fenced $members flops of bus $stage"
}

# Spread the cells
global_placement -density $::env(PSU_DENSITY) -skip_io

# Stitch the chains by location
# The scan flops are cut into equal strips from west to east, one chain each, and each chain runs
# north through the west half of its strip and back south through the east half. Chains are given
# to the scan ports in the order of their pins from west to east.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set chains $::env(PSU_CHAINS)
set total [llength $scan_flops]
set scan_ins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  lappend scan_ins [list $chain [$box xMin]]
}
set scan_ins [lsort -integer -index 1 $scan_ins]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set start 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $scan_ins $strip 0]
  set length [expr {($total * ($strip + 1)) / $chains - ($total * $strip) / $chains}]
  set members [lrange $scan_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set west [lsort -integer -index 2 [lrange [lsort -integer -index 1 $members] 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange [lsort -integer -index 1 $members] $half end]]

  # Thread the chain from scan_in to scan_out
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  foreach entry [concat $west $east] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
  }

  # Drive scan_out from the last flop, through the port buffer that replaced the tie
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match "BUF*" [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $previous
  } else {
    error "place: scan_out\[$chain\] is not driven by a port buffer"
  }
  puts $report "chain $chain flops $length first [[lindex $west 0 0] getName] last [[lindex $east end 0] getName]"
}
close $report
puts "place: stitched $total scan flops into $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"

# Remove the tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match "TIE*" [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Timing-driven placement and repair at the slow corner
global_placement -density $::env(PSU_DENSITY) -skip_io -timing_driven -incremental
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(REPORT_DIR)/4_place_slack.rpt
report_tns -digits 1 >> $::env(REPORT_DIR)/4_place_slack.rpt
report_worst_slack -min -digits 1 >> $::env(REPORT_DIR)/4_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} > $::env(REPORT_DIR)/4_place_paths.rpt

# List the five worst clk endpoints with their start points
set worst [open $::env(REPORT_DIR)/4_place_worst.rpt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%8.1f ps  %s  from  %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $worst
report_design_area
puts "place: WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.0f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps at the slow corner"

write_checkpoint_files 4_place
puts "place: done"
