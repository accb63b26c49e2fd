# Clock slew repair

# Clock driver sizes, smallest first
set ::clock_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc next_clock_size {master} {
  foreach chain $::clock_sizes {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_L} base
    set index [lsearch -exact $chain $base]
    if {$index >= 0 && $index < [llength $chain] - 1} {
      return [lindex $chain [expr {$index + 1}]]
    }
  }
  return ""
}

# Find an instance by its timer name
proc clock_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "clock_slew: no instance $name in the database"
  }
  return $inst
}

# Clock network pins over the aim, by the instance that drives them
# Every pin that a clock reaches counts, inputs and outputs of tree buffers, gates and sinks alike.
# A driver whose own output is over the aim is listed with no load pins.
proc clock_slew_misses {aim} {
  set misses {}
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew <= $aim} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $misses $driver]} {
        dict set misses $driver {}
      }
      continue
    }
    set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver_pins] != 1} {
      continue
    }
    dict lappend misses [get_full_name [get_cells -of_objects $driver_pins]] [get_full_name $pin]
  }
  return [list $misses $worst $worst_pin]
}

# Cells of the macro clock branches, which the tree builder does not balance
proc is_macro_clock_cell {name} {
  return [expr {[string match *.u_sram.macro_gate.gate $name] || [string match sram_clock_* $name] \
    || [string match clkbuf_split* $name] || [string match clkbuf_*_macro $name]}]
}

# Mend the clock pins over the aim, for up to a number of rounds
# A driver that has a larger size takes it. One at the largest size hands the far loads on: the
# loads over the aim, or the farther half of all its loads where only the driver's own output is
# over. Where the driver's own edge is slow, a twin of the driver, fed from the same net and
# placed beside it, takes them, so that every sink keeps its number of stages. Where the wire makes
# the slew, more than 10 ps over the driver's output, a twin beside the driver would change
# nothing, so a new buffer half way to the far loads drives them, one for each group of far loads
# within PSU_CLOCK_GROUP um of each other. The wire of a group is then about half as long, with a
# quarter of its delay and slew. The loads behind it come one stage later, which hold repair
# covers. Macro branches always take the new buffer, since they are early on purpose and have no
# balance to keep. Tree nets take it only where tree_split is set, and only for leaf buffers and
# sinks: a new stage in the upper tree moved the port registers up to 34.5 ps from the mean on
# estimated wires, and on the route it made a channel input register miss hold by 1.6 ps at FF. So
# the tree stage gives tree nets twins alone, and the routed rounds split the slow wires to the
# leaves. A twin gets no twin of its own.
proc repair_clock_slew {aim rounds tag tree_split} {
  set wire_slew 10.0
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set group_reach [expr {$::env(PSU_CLOCK_GROUP) * $dbu}]
  set buffer_master BUFx24_ASAP7_75t_L
  set sized 0
  set added 0
  set twins 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_slew_misses $aim] misses worst worst_pin
    puts "$tag: clock slew round $round, worst [format %.1f $worst] ps at $worst_pin, [dict size $misses] drivers over [format %.1f $aim] ps"
    if {[dict size $misses] == 0} {
      break
    }
    dict for {name loads} $misses {
      set inst [clock_db_inst $name]
      set bigger [next_clock_size [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        incr sized
        continue
      }

      # Take the far loads
      set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      set output_net [get_nets -of_objects $output]
      lassign [$inst getLocation] driver_x driver_y
      set far {}
      set branch [is_macro_clock_cell $name]
      if {[llength $loads] == 0} {
        set all {}
        foreach pin [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
          lassign [clock_pin_place $pin] x y
          lappend all [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [get_full_name $pin]]
        }
        set all [lsort -decreasing -real -index 0 $all]
        foreach entry [lrange $all 0 [expr {[llength $all] / 2 - 1}]] {
          lappend far [lindex $entry 1]
        }
      } else {
        set far $loads
      }
      set tree_loads {}
      set branch_loads {}
      set output_slew [get_property $output slew_max]
      foreach pin_name $far {
        set pin [get_pins $pin_name]
        set load_name [get_full_name [get_cells -of_objects $pin]]
        set leaf [expr {![string match clkbuf_* $load_name] || [string match clkbuf_leaf_* $load_name]}]
        set slow_wire [expr {[get_property $pin slew_max] > $output_slew + $wire_slew}]
        if {$branch || [is_macro_clock_cell $load_name] || ($tree_split && $leaf && $slow_wire)} {
          lappend branch_loads $pin_name
        } else {
          lappend tree_loads $pin_name
        }
      }
      if {[llength $far] == 0} {
        puts "$tag: $name ([[$inst getMaster] getName]) is over the aim with one load and no larger size"
        continue
      }

      # Give a tree buffer a twin for its tree loads
      if {[llength $tree_loads] > 0 && [string match *_twin* $name]} {
        puts "$tag: $name is a twin already, and [llength $tree_loads] of its loads stay over the aim"
      } elseif {[llength $tree_loads] > 0} {
        set index 1
        while {[$block findInst "[$inst getName]_twin$index"] ne "NULL"} {
          incr index
        }
        set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin$index"]
        $twin setLocation $driver_x $driver_y
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block "[$inst getName]_twin${index}_net"]
        $twin_net setSigType CLOCK
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          } elseif {[$iterm isOutputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net
          }
        }
        foreach pin_name $tree_loads {
          set pin [get_pins $pin_name]
          set load [clock_db_inst [get_full_name [get_cells -of_objects $pin]]]
          set iterm [$load findITerm [get_property $pin lib_pin_name]]
          $iterm disconnect
          $iterm connect $twin_net
        }
        puts "$tag: [$twin getName] takes [llength $tree_loads] loads of $name beside it"
        incr twins
      }

      # Group them by place and buffer each group
      set places {}
      foreach pin_name $branch_loads {
        lassign [clock_pin_place [get_pins $pin_name]] x y
        lappend places [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin_name $x $y]
      }
      set places [lsort -decreasing -real -index 0 $places]
      while {[llength $places] > 0} {
        lassign [lindex $places 0] distance seed seed_x seed_y
        set group {}
        set rest {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $places {
          lassign $entry distance pin_name x y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
            lappend group [get_pins $pin_name]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          } else {
            lappend rest $entry
          }
        }
        set places $rest
        set count [llength $group]
        set x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer_master -load_pins $group -location [list $x $y] \
          -buffer_name clkbuf_split -net_name clknet_split
        set net [get_nets -of_objects [lindex $group 0]]
        [[ord::get_db_block] findNet [get_full_name $net]] setSigType CLOCK
        set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        puts "$tag: $buffer takes $count loads of $name at [format {%.1f %.1f} $x $y] um"
        incr added
      }
    }
    estimate_clock_parasitics
  }
  lassign [clock_slew_misses $aim] misses worst worst_pin
  puts "$tag: clock slew repair sized $sized drivers, added $twins twins and $added branch buffers, worst [format %.1f $worst] ps at $worst_pin, [dict size $misses] drivers over [format %.1f $aim] ps"
  return [dict size $misses]
}

# Place of a pin's cell, in database units
proc clock_pin_place {pin} {
  set inst [clock_db_inst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
