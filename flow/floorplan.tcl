# Floorplan of psu

source flow/common.tcl
read_design_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design psu

# Measure the standard-cell area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set sram_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_insts $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts "floorplan: [llength $sram_insts] macros, standard cells [format %.0f $cell_area] um2"
if {[llength $sram_insts] != 24} {
  error "floorplan: expected 24 SRAM macros, found [llength $sram_insts]"
}

# Macro sizes
set sram_master [[lindex $sram_insts 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set row_height 0.27
set site_width 0.054

# Choose the outline
# The outline is 2:1 with both macro rows flush with the north and south edges. Its height is the
# smallest at which the cells, grown by scan, taps, tree and repair, fill the target share of the
# area that macros, their halos and the edge strips leave free. A mid-height gap under 14 um gets
# no taps, so it is then a keep-out and counts as halo.
set utilization $::env(PSU_UTILIZATION)
set growth $::env(PSU_GROWTH)
set channel $::env(PSU_CHANNEL)
set edge [expr {ceil($::env(PSU_EDGE) / $site_width - 1e-6) * $site_width}]
set columns 12
set tap_gap 14.0
set halo_x $::env(PSU_HALO_X)
set pairs_west 4
set pairs_east 2
set macro_area [expr {24 * $sram_width * $sram_height}]
set needed [expr {$cell_area * $growth / $utilization}]
set height [expr {2 * $sram_height + $::env(PSU_MIN_GAP)}]
while {1} {
  set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
  set gap [expr {$height - 2 * $sram_height}]
  if {$gap < $tap_gap} {
    set halo_y [expr {$gap + 0.01}]
  } else {
    set halo_y $::env(PSU_HALO_Y)
  }
  set halo_area [expr {2 * $columns * (($sram_width + $halo_x) * min($halo_y, $gap / 2.0) + $halo_x * $sram_height)}]
  set free [expr {2 * $height * $height - 2 * $edge * $height - $macro_area - $halo_area}]
  if {$free >= $needed} break
  set height [expr {$height + $row_height}]
}

# Hold the frozen outline
# From RTL freeze on, the outline is a fixed figure, so that the pins, bumps and feed points of
# sign-off stay where they are. The derived height is still printed, and a frozen outline lower
# than it is an error, because the cells would then fill more than the target share.
puts "floorplan: derived height [format %.3f $height] um"
if {[info exists ::env(PSU_HEIGHT)] && $::env(PSU_HEIGHT) ne ""} {
  if {$::env(PSU_HEIGHT) < $height - 1e-6} {
    error "floorplan: frozen height $::env(PSU_HEIGHT) um is below the derived [format %.3f $height] um"
  }
  set height $::env(PSU_HEIGHT)
  set gap [expr {$height - 2 * $sram_height}]
  set halo_area [expr {2 * $columns * (($sram_width + $halo_x) * min($halo_y, $gap / 2.0) + $halo_x * $sram_height)}]
  set free [expr {2 * $height * $height - 2 * $edge * $height - $macro_area - $halo_area}]
}
set width [expr {2 * $height}]
set centre [expr {$width - 2 * $edge - $columns * $sram_width - ($pairs_west + $pairs_east) * $channel}]
puts "floorplan: outline [format %.3f $width] x [format %.3f $height] um, mid-height gap [format %.2f $gap] um, logic centre [format %.1f $centre] um wide"
puts "floorplan: expected utilization [format %.1f [expr {100.0 * $cell_area * $growth / $free}]]% of [format %.0f $free] um2 free"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $edge 0 [expr {$width - $edge}] $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the macros
# Each pair faces across its channel: the west column is mirrored so that its pins face east,
# and the east column is upright with its pins facing west.
set pair_pitch [expr {2 * $sram_width + $channel}]
set west_start $edge
set centre_start [expr {$edge + $pairs_west * $pair_pitch}]
set east_start [expr {$centre_start + $centre}]
set north_y [expr {$height - $sram_height}]

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

foreach inst $sram_insts {
  set name [$inst getName]
  if {[regexp {u_ctb.*g_page\\?\[(\d+)\\?\].*g_macro\\?\[(\d+)\\?\]} $name -> page macro]} {
    # Corner-turn buffer, page 0 north and page 1 south, pair j holds macros 2j and 2j+1
    set pair [expr {$macro / 2}]
    set x [expr {$west_start + $pair * $pair_pitch}]
    set y [expr {$page == 0 ? $north_y : 0.0}]
  } elseif {[regexp {u_bstore.*g_bank\\?\[(\d+)\\?\].*g_depth\\?\[(\d+)\\?\]} $name -> bank depth]} {
    # Basis store, one column per bank, depth 0 north and depth 1 south
    set pair [expr {$bank / 2}]
    set macro $bank
    set x [expr {$east_start + $pair * $pair_pitch}]
    set y [expr {$depth == 0 ? $north_y : 0.0}]
  } else {
    error "floorplan: macro $name belongs to neither the corner-turn buffer nor the basis store"
  }
  if {$macro % 2 == 0} {
    place_sram $inst $x $y MY
  } else {
    place_sram $inst [expr {$x + $sram_width + $channel}] $y R0
  }
}

# Cut the rows at the macros and insert taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
set pins_left [expr {$centre_start + 2.0}]
set pins_right [expr {$east_start - 2.0}]
set pin_middle [expr {($centre_start + $east_start) / 2.0}]

# Pass-through bus at matching heights on the west and east edges
set bus_bits {}
for {set i 0} {$i < 512} {incr i} {
  lappend bus_bits [list "ant_in_data\[$i\]" "ant_out_data\[$i\]"]
}
lappend bus_bits {ant_in_valid ant_out_valid}
for {set i 0} {$i < 7} {incr i} {
  lappend bus_bits [list "ant_in_side\[$i\]" "ant_out_side\[$i\]"]
}
set bus_margin 1.0
set bus_pitch [expr {($height - 2 * $bus_margin) / [llength $bus_bits]}]
set index 0
foreach pair $bus_bits {
  lassign $pair in_name out_name
  set y [expr {$bus_margin + ($index + 0.5) * $bus_pitch}]
  set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
  place_pin -pin_name $in_name -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_name -layer $layer -location [list $width $y] -force_to_die_boundary
  incr index
}

# Keep the pins off the centre's M5 straps
# The power grid comes later, so the placer of the pins cannot see the straps. Each VDD and VSS
# pair of the centre (0.12 um straps 0.072 um apart, at half the field pitch and a quarter step in,
# as the grid script lays them) is closed to pins on the north and south edges. The 0.2 um margin
# takes the grid's snapping of the first strap (up to 0.06 um) and the 0.072 um spacing that wide
# metal needs.
set strap_step [expr {$::env(PSU_M5_PITCH) / 2.0}]
set strap_pair 0.312
set excluded {}
for {set x [expr {$centre_start + $strap_step / 4.0}]} {$x < $east_start} {set x [expr {$x + $strap_step}]} {
  set begin [format %.3f [expr {$x - 0.2}]]
  set end [format %.3f [expr {$x + $strap_pair + 0.2}]]
  lappend excluded -exclude top:$begin-$end -exclude bottom:$begin-$end
}

# Clock and reset at the centre of the south edge
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region "bottom:[expr {$pin_middle - 3.0}]-[expr {$pin_middle + 3.0}]"

# Channel input on the north edge, the rest on the south edge, all over the centre
set_io_pin_constraint -pin_names [get_ports {ch_tdata[*] ch_tuser[*] ch_tlast ch_tvalid ch_tready}] \
  -region "top:$pins_left-$pins_right"
set_io_pin_constraint -pin_names [get_ports {res_tdata[*] res_tlast res_tvalid res_tready tck trst_n tms tdi tdo tdo_en scan_en test_mode scan_in[*] scan_out[*]}] \
  -region "bottom:$pins_left-$pins_right"
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.144 {*}$excluded

write_db $::env(RESULT_DIR)/2_floorplan.odb
write_def $::env(RESULT_DIR)/2_floorplan.def
puts "floorplan: done"
