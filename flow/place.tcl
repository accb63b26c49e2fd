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

# Find the channel that each macro's pins face
# A channel is the gap between the pin edge of a macro and the next macro of its row, less both
# halos. It runs the height of the row and on into the mid-height gap up to its middle line.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set halo_x [expr {round($::env(PSU_HALO_X) * $dbu)}]
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x0 [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]} {
        set x0 [expr {max($x0, [$other_box xMax] + $halo_x)}]
      }
    }
    set x1 [expr {[$box xMin] - $halo_x}]
  } else {
    set x0 [expr {[$box xMax] + $halo_x}]
    set x1 [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax]} {
        set x1 [expr {min($x1, [$other_box xMin] - $halo_x)}]
      }
    }
  }
  if {[$box yMin] < $middle_y} {
    set span [list $x0 [$box yMin] $x1 [expr {([$box yMax] + $middle_y) / 2}]]
  } else {
    set span [list $x0 [expr {([$box yMin] + $middle_y) / 2}] $x1 [$box yMax]]
  }
  dict lappend channels $span $inst
}

# Hold the fail flops at the channel heads
# Each wrapper's fail flop collects the compare of all 128 read-data bits and feeds the TAP at the
# south edge. Left free, the placer pulls it toward the TAP in a straight line under the macros, and
# the compare follows, so that the compares of the south row pile up at the closed channel mouths on
# the die edge, where no wire can leave except up the channel. Both fail flops of a channel are held
# in its head at the mid-height gap, the way their wires leave, and the compares settle between there
# and the read-data flops.
set fail_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_sram\.fail} [$inst getName] -> wrapper]} {
    dict set fail_flops $wrapper $inst
  }
}
set head [expr {round($::env(PSU_FAIL_HEAD) * $dbu)}]
set channel_count 0
dict for {span members} $channels {
  lassign $span x0 y0 x1 y1
  set region [odb::dbRegion_create $block fail_head_$channel_count]
  $region setRegionType INCLUSIVE
  if {$y0 == [$core yMin]} {
    odb::dbBox_create $region $x0 [expr {$y1 - $head}] $x1 $y1
  } else {
    odb::dbBox_create $region $x0 $y0 $x1 [expr {$y0 + $head}]
  }
  set group [odb::dbGroup_create $region fail_head_$channel_count]
  foreach macro $members {
    regexp {^(.*)\.u_sram\.macro$} [$macro getName] -> wrapper
    $group addInst [dict get $fail_flops $wrapper]
  }
  puts "place: channel head $channel_count at [format {%.1f to %.1f um} [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]] holds [llength [$group getInsts]] fail flops"
  incr channel_count
}

# Hold the read-bus register at mid-height
# The 16 gated read words of the corner-turn buffer leave their channels and meet in one OR before
# bus_word. Left free, the placer pulls the register toward ch_word and the south edge, so the OR
# tree and the page-0 words run down into the south row. The register is held just east of the
# stage-1 fence, where the words arrive from the west, in a band about mid-height that is taller
# than the gap between the macro rows, so that the words can cross the macros on M6 as well.
set bus_x0 [expr {$centre_x0 + 2 * $margin + $fence}]
set bus_x1 [expr {$bus_x0 + round($::env(PSU_BUS_REGION) * $dbu)}]
set bus_half [expr {round($::env(PSU_BUS_HEIGHT) * $dbu / 2)}]
set region [odb::dbRegion_create $block read_bus]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $bus_x0 [expr {$middle_y - $bus_half}] $bus_x1 [expr {$middle_y + $bus_half}]
set group [odb::dbGroup_create $region read_bus]
foreach inst [$block getInsts] {
  if {[string match "u_ctb.bus_word*" [$inst getName]]} {
    $group addInst $inst
  }
}
puts "place: read-bus region at [format {%.1f to %.1f um} [expr {$bus_x0 / double($dbu)}] [expr {$bus_x1 / double($dbu)}]] holds [llength [$group getInsts]] flops"
if {[llength [$group getInsts]] != 128} {
  error "place: expected 128 read-bus flops"
}

# Hold the write-back aligner at mid-height
# The aligner's 512 write-back bits go to all four column banks of the basis store, north and south
# rows alike. Left free, the placer pulls it to the north end of the centre, and the bits for banks 2
# and 3 then cross banks 0 and 1 on the few M6 tracks at the north edge. Its registers are held just
# west of the stage-2 fence in a band about mid-height.
set align_x1 [expr {$centre_x1 - 2 * $margin - $fence}]
set align_x0 [expr {$align_x1 - round($::env(PSU_ALIGN_REGION) * $dbu)}]
set align_half [expr {round($::env(PSU_ALIGN_HEIGHT) * $dbu / 2)}]
set region [odb::dbRegion_create $block write_back]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $align_x0 [expr {$middle_y - $align_half}] $align_x1 [expr {$middle_y + $align_half}]
set group [odb::dbGroup_create $region write_back]
foreach inst [$block getInsts] {
  if {[string match "u_bstore.u_align.*" [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "place: no aligner cells found"
}

# Hold the aligner's own logic with its registers
# Synthesis flattens the aligner, so only its registers keep its name. Left outside, the gates that
# feed them sit in a dense strip along the band's west edge, every register input and output then
# crosses that edge, and global routing overflows in the one column of gcells there. A gate joins
# the band when every load of its output is already in it, which takes in the input cones that serve
# the aligner alone, level by level, at most PSU_ALIGN_LEVELS deep.
proc align_sequential {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]
}
set absorbed 0
set levels_taken 0
for {set level 0} {$level < $::env(PSU_ALIGN_LEVELS)} {incr level} {
  set added {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || [$driver getGroup] ne "NULL" || [[$driver getMaster] isBlock]
          || [align_sequential [$driver getMaster]] || [$driver isFixed]} {
        continue
      }
      set exclusive 1
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set exclusive 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getInst] getGroup] eq "NULL"} {
            set exclusive 0
          }
        }
      }
      if {$exclusive} {
        $group addInst $driver
        lappend added $driver
      }
    }
  }
  if {[llength $added] == 0} {
    break
  }
  incr absorbed [llength $added]
  incr levels_taken
}
puts "place: write-back region at [format {%.1f to %.1f um} [expr {$align_x0 / double($dbu)}] [expr {$align_x1 / double($dbu)}]] holds [llength [$group getInsts]] cells, $absorbed of them gates of the aligner's input cones, $levels_taken levels deep (at most $::env(PSU_ALIGN_LEVELS))"

# Keep the closed channel mouths free
# A channel of the south row opens only to the north. Logic placed at its south end has to route
# its wires up the whole channel or over the macros on M6, the one horizontal layer that they leave
# free, so the south end is blocked up to PSU_MOUTH. The blockage stops 1 um short of each row end
# to leave the end caps outside it.
set mouth [expr {round($::env(PSU_MOUTH) * $dbu)}]
set end_cap_room [expr {round(1.0 * $dbu)}]
dict for {span members} $channels {
  lassign $span x0 y0 x1 y1
  if {$y0 == [$core yMin]} {
    odb::dbBlockage_create $block [expr {$x0 + $end_cap_room}] $y0 [expr {$x1 - $end_cap_room}] [expr {$y0 + $mouth}]
    puts "place: blocked the mouth of the channel at [format {%.1f to %.1f um} [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]"
  }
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
# The pins are fixed by the floorplan. -skip_io is left out here because it also turns off the
# timing and routability aims of the placer.
global_placement -density $::env(PSU_DENSITY) -timing_driven -incremental
buffer_ports

# Keep a buffer between every port and the logic
# Setup repair may take out a port's buffer and leave the port on a logic gate: on the run-25
# recording layout it did so for ch_tdata[81], which sign-off's electrical check fails. Marking
# the net alone did not stop it. Each buffer that buffer_ports put at a port, and the net between
# them, are left untouched by every later repair, which can still buffer the net behind it.
set port_nets 0
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match "BUF*" [[$inst getMaster] getName]] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    incr port_nets
  }
}
if {$port_nets == 0} {
  error "place: buffer_ports left no port buffer to keep"
}
puts "place: $port_nets port nets kept with their buffers"
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Buffer every port that is still on logic
# buffer_ports left ch_tdata[81] on the B1 pin of an AO32 in every layout since run 24, and only a
# hold buffer on that net let sign-off's electrical check pass in release 1.0. Each port whose net
# reaches a cell other than a buffer gets a buffer of its own beside its pin, kept like the others.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set added_port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0 \
        || [llength [get_clocks -quiet [$term getName]]] > 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$term getIoType] ne "INPUT"} {
    error "place: output port [$term getName] is driven by logic without a buffer"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name port_input -net_name port_input
  set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
  [$term getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
  puts "place: [$term getName] now reaches its logic through [$buffer getName]"
  incr added_port_buffers
}
puts "place: $added_port_buffers ports got a buffer after repair"

# Put each SRAM's clock gate at its macro's clock pin
# The gate drives the macro's clock pin alone. Left to the placer, the test enable that it shares
# with a channel's scan flops pulled gates up to 40 um from their pins, one of them across the next
# macro, and that clock wire slowed the macro's clock edge past 60 ps at the typical corner. Each
# gate is set just outside the halo beside its pin, and detailed placement then takes the nearest
# free site.
set gates_moved 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set gate "NULL"
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match "ICG*" [[$gate getMaster] getName]]} {
    error "place: no clock gate drives the clock pin of [$inst getName]"
  }
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] - $halo_x - $width}]
  } else {
    set x [expr {[$box xMax] + $halo_x}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax] - $height) / 2}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $gate setLocation $x $y
  incr gates_moved
}
puts "place: set $gates_moved SRAM clock gates beside their macros' clock pins"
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
