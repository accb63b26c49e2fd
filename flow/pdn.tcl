# Power grid from the bump array

source flow/common.tcl
read_checkpoint 2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps sit on a 50 um pitch centred on the outline, VDD and VSS in a checkerboard, and the block
# counts every bump whose 16 um landing lies wholly inside the outline. VDD runs a quarter mesh pitch
# west (south) of each bump centre, so every landing covers at least two straps of its own net on M9
# and on M8.
set bump_pitch 50.0
set landing 16.0
set columns [expr {int(floor(($width - $landing) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($height - $landing) / $bump_pitch)) + 1}]
set bump_x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
puts "pdn: $columns x $rows bumps from ([format %.2f $bump_x0], [format %.2f $bump_y0])"
set mesh_pitch $::env(PSU_MESH_PITCH)
set mesh_width $::env(PSU_MESH_WIDTH)
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set mesh_x_offset [expr {fmod($bump_x0 - $mesh_pitch / 4.0 - $core_x0 - $mesh_width / 2.0 + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 - $mesh_pitch / 4.0 - $mesh_width / 2.0 + 10 * $mesh_pitch, $mesh_pitch)}]

# Logic centre
# The centre lies between the two macro fields, and its straps on M5 and M7 are twice as dense.
set sram_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_x [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set sram_x [lsort -real $sram_x]
set centre_x0 0.0
set centre_x1 0.0
foreach left [lrange $sram_x 0 end-1] right [lrange $sram_x 1 end] {
  if {$right - $left > $centre_x1 - $centre_x0} {
    set centre_x0 $left
    set centre_x1 $right
  }
}
puts "pdn: logic centre from [format %.2f $centre_x0] to [format %.2f $centre_x1] um"

# Keep M5 at the base pitch over the east part of the centre
# The write-back band and the stage-2 fence lie at the centre's east side, and the vertical routes
# into the band's north edge overflowed on M3, M5 and M7 in run 24. Double M5 straps there, with
# the M2 to M5 via stacks that block M3 under each of them, take twice the tracks of the base pitch.
# M7 stays dense, since the drop trial read 3.08% at 120 mW with both layers sparse there and
# 2.68% with M5 alone, against 1.86% before. The sparse straps are every other one of the dense
# set, because the floorplan keeps the edge pins off the dense set's places.
set sparse_pitches [expr {round(($centre_x1 - $::env(PSU_CENTRE_SPARSE) - $centre_x0) / $::env(PSU_M7_PITCH))}]
set sparse_x0 [expr {$centre_x0 + $sparse_pitches * $::env(PSU_M7_PITCH)}]
puts "pdn: base-pitch M5 straps east of [format %.2f $sparse_x0] um"

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place strap sets by field: fields at the base pitch and the centre at half of it, up to sparse_x0
proc add_field_straps {layer width spacing pitch sparse_x0} {
  upvar core_x0 core_x0 core_x1 core_x1 centre_x0 centre_x0 centre_x1 centre_x1
  set dense [expr {$pitch / 2.0}]
  set fields [list [list $core_x0 $centre_x0 $pitch [expr {$pitch / 4.0}]] \
                   [list $centre_x0 $sparse_x0 $dense [expr {$dense / 4.0}]] \
                   [list $sparse_x0 $centre_x1 $pitch [expr {$dense / 4.0}]] \
                   [list $centre_x1 $core_x1 $pitch [expr {$pitch / 4.0}]]]
  foreach field $fields {
    lassign $field start end step inset
    set count [expr {int(floor(($end - $start - $width) / $step))}]
    if {$count < 1} {
      continue
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $step \
      -offset [expr {$start - $core_x0 + $inset}] -number_of_straps $count
  }
}
add_field_straps M5 0.12 0.072 $::env(PSU_M5_PITCH) $sparse_x0
add_field_straps M7 0.544 0.192 $::env(PSU_M7_PITCH) $centre_x1

# Keep M6 sparse, since the pass-through bus crosses the block on it
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.35

# Mesh under the bumps
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x_offset

# Vias
# The cut pitches above M6 keep the via arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M7}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# The core's M5 straps cross the macros and tie their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Record the bumps for the drop trial and sign-off
set bump_file [open $::env(RESULT_DIR)/bumps.txt w]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    puts $bump_file [format "%s %.3f %.3f" $net [expr {$bump_x0 + $i * $bump_pitch}] [expr {$bump_y0 + $j * $bump_pitch}]]
  }
}
close $bump_file

write_checkpoint_files 3_pdn
puts "pdn: done"
