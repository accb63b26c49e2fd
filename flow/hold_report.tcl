# Hold buffer report

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "9_final"}]
set report_file $::env(REPORT_DIR)/hold_buffers.rpt
set table_file $::env(REPORT_DIR)/hold_buffers.tsv
file delete $report_file $table_file

# Read the routed checkpoint at the fast corner
set database $::env(RESULT_DIR)/$stage.odb
if {![file isfile $database]} {
  error "hold_report: no database $database"
}
set spef_file ""
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$::env(RESULT_DIR)/views"}]
foreach candidate [list $::env(RESULT_DIR)/$stage.spef $views_dir/psu.spef] {
  if {[file isfile $candidate] && [file mtime $candidate] >= [file mtime $database]} {
    set spef_file $candidate
    break
  }
}
if {$spef_file eq ""} {
  error "hold_report: neither $::env(RESULT_DIR)/$stage.spef nor $views_dir/psu.spef is as new as $database"
}
read_db $database
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef_file

# Time under the layout constraints
# Hold repair ran under these, with scan_en and the scan ports free, so its shift paths are timed.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
puts "hold_report: $database with $spef_file, fast corner, constraints $::env(FLOW_SDC)"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the hold buffers
# repair_timing -hold names each buffer that it adds hold<N>, in the tree, global route and ECO
# stages alike. Setup repair's buffers are named rebuffer<N> and stay out.
set hold_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set master [$inst getMaster]
  set lib_cell [get_lib_cells -of_objects [get_cells $name]]
  if {![get_property $lib_cell is_buffer]} {
    error "hold_report: $name is a [$master getName], not a buffer"
  }
  dict set hold_buffers $name $inst
}
if {[dict size $hold_buffers] == 0} {
  error "hold_report: $database holds no hold buffer"
}
puts "hold_report: [dict size $hold_buffers] hold buffers"

# Net ends of a hold buffer
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $input $output]
}

# Cut the buffers into chains
# A chain starts at a hold buffer that no other hold buffer drives and takes every hold buffer
# downstream of it, so a chain that splits to several loads stays one chain.
set heads {}
foreach {name inst} $hold_buffers {
  lassign [buffer_pins $inst] input output
  set net [$input getNet]
  set fed_by_hold 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $hold_buffers [[$iterm getInst] getName]]} {
      set fed_by_hold 1
    }
  }
  if {!$fed_by_hold} {
    lappend heads $name
  }
}
set chains {}
set chained 0
foreach head $heads {
  set members {}
  set depth 0
  set last $head
  set front [list $head 1]
  while {[llength $front] > 0} {
    set next {}
    foreach {name level} $front {
      lappend members $name
      if {$level > $depth} {
        set depth $level
        set last $name
      }
      lassign [buffer_pins [dict get $hold_buffers $name]] input output
      foreach iterm [[$output getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $hold_buffers $load]} {
          lappend next $load [expr {$level + 1}]
        }
      }
    }
    set front $next
  }
  incr chained [llength $members]
  dict set chains $head [dict create members $members depth $depth last $last]
}
if {$chained != [dict size $hold_buffers]} {
  error "hold_report: chains hold $chained buffers of [dict size $hold_buffers], so some form a loop"
}
puts "hold_report: [dict size $chains] chains"

# Find the endpoints of each class
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [string map {\\ {}} [$inst getName]] 1
  }
}
set scan_ports {}
foreach port [get_ports -quiet {scan_in[*] scan_out[*] scan_en}] {
  dict set scan_ports [get_full_name $port] 1
}
set scan_pins 0
set bus_pins 0
set clock_pin_of {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  set kind [get_property $pin lib_pin_name]
  if {$kind in {SI SE}} {
    incr scan_pins
  } elseif {$kind eq "D" && [string match u_ant.* [get_full_name [get_cells -of_objects $pin]]]} {
    incr bus_pins
  }
}
set port_count [llength [get_ports -quiet *]]
foreach {class count} [list macro [dict size $macro_cells] scan $scan_pins bus $bus_pins port $port_count \
  "scan port" [dict size $scan_ports]] {
  if {$count == 0} {
    error "hold_report: no $class endpoint found in $database"
  }
}
puts "hold_report: [dict size $macro_cells] macros, $scan_pins scan pins, $bus_pins bus stage inputs, $port_count ports"

# Class an endpoint pin
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [expr {[dict exists $::scan_ports $name] ? "scan" : "port"}]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::macro_cells $cell]} {
    return macro
  }
  set kind [get_property $pin lib_pin_name]
  if {$kind in {SI SE}} {
    return scan
  }
  if {$kind eq "D" && [string match u_ant.* $cell]} {
    return bus
  }
  return other
}

# Class each chain by what it drives
# The first class in this order that one of its endpoints has takes the chain. A chain on a path
# from an input port counts as a port chain when its endpoints give no earlier class.
set classes {macro scan bus port other}
foreach class $classes {
  dict set census $class [dict create buffers 0 area 0.0 chains {}]
}
dict for {head chain} $chains {
  lassign [buffer_pins [dict get $hold_buffers $head]] input output
  set head_output [get_pins $head/[[$output getMTerm] getName]]
  set head_input [get_pins $head/[[$input getMTerm] getName]]
  set found {}
  set endpoints {}
  foreach pin [get_fanout -from $head_output -endpoints_only -flat] {
    set kind [endpoint_class $pin]
    dict set found $kind 1
    lappend endpoints [get_full_name $pin]
  }
  if {[llength $endpoints] == 0} {
    error "hold_report: chain at $head reaches no endpoint"
  }
  if {![dict exists $found macro] && ![dict exists $found scan] && ![dict exists $found bus]} {
    foreach pin [get_fanin -to $head_input -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        dict set found [expr {[dict exists $scan_ports [get_full_name $pin]] ? "scan" : "port"}] 1
      }
    }
  }
  set chain_class ""
  foreach class $classes {
    if {[dict exists $found $class]} {
      set chain_class $class
      break
    }
  }
  set chain_area 0.0
  foreach name [dict get $chain members] {
    set master [[dict get $hold_buffers $name] getMaster]
    set chain_area [expr {$chain_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set size [llength [dict get $chain members]]
  dict set chains $head class $chain_class
  dict set chains $head area $chain_area
  dict set chains $head endpoints [lsort -dictionary $endpoints]
  dict set census $chain_class buffers [expr {[dict get $census $chain_class buffers] + $size}]
  dict set census $chain_class area [expr {[dict get $census $chain_class area] + $chain_area}]
  dict set census $chain_class chains [linsert [dict get $census $chain_class chains] end [list $size $head]]
}
puts "hold_report: chains classed"

# Early clock arrival at the register that launches a path
# A port launches at its own arrival, which the input delay counts from a register near the mean.
proc launch_arrival {pin} {
  if {[get_property $pin is_port]} {
    return [get_property $pin arrival_min_rise]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $::clock_pin_of $cell]} {
    return ""
  }
  return [get_property [dict get $::clock_pin_of $cell] arrival_min_rise]
}

# Time the worst hold path through each chain
# The launch clock is taken early and the capture clock late, as the hold check takes them. The
# chain's delay is that from its head's input to the output of its deepest buffer, so the slack
# less that delay is about what the path missed by before repair.
proc buffer_pin {name direction} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == $direction"]
}
dict for {head chain} $chains {
  set path_end [lindex [find_timing_paths -path_delay min -through [buffer_pin $head output] -group_path_count 1] 0]
  if {$path_end eq ""} {
    dict set chains $head timing [list "" "" "" "" "" ""]
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set delay [expr {[get_property [buffer_pin [dict get $chain last] output] arrival_min_rise] \
    - [get_property [buffer_pin $head input] arrival_min_rise]}]
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set capture [expr {$capture_pin eq "" ? "" : [get_property $capture_pin arrival_max_rise]}]
  set timing [list [get_property $path_end slack] $delay [launch_arrival $start] $capture \
    [get_full_name $start] [get_full_name $end]]
  foreach figure [lrange $timing 0 1] {
    if {![string is double -strict $figure]} {
      error "hold_report: figure '$figure' of the chain at $head is not a number"
    }
  }
  dict set chains $head timing $timing
}
puts "hold_report: chains timed"

# Mean of a list, or a dash
proc mean {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format %.1f [expr {$total / [llength $values]}]]
}

# Write the class table
set lines {}
lappend lines "Hold buffers of $database"
lappend lines "Wires from $spef_file, fast corner, constraints $::env(FLOW_SDC)"
lappend lines "A chain is a hold buffer that no other hold buffer drives, with every hold buffer downstream of it."
lappend lines "It takes the first class that its endpoints give: macro (SRAM address, data, mask and enable inputs),"
lappend lines "scan (scan input or enable of a scan flop, scan ports), bus (u_ant stage flops), port (other ports,"
lappend lines "or a path from an input port), other."
lappend lines "On the worst hold path through each chain, skew is the late capture clock less the early launch clock, delay"
lappend lines "is the chain's own delay and bare is the hold slack less that delay. Skew, delay, slack and bare are class means"
lappend lines "in ps, and spare counts the chains whose bare slack is not negative, which this layout may no longer need."
lappend lines ""
lappend lines [format "%-7s %8s %9s %7s %6s %6s %6s %6s %6s %6s" class buffers area_um2 chains share skew delay slack bare spare]
set total_buffers [dict size $hold_buffers]
set total_area 0.0
foreach class $classes {
  set skews {}
  set delays {}
  set misses {}
  set slacks {}
  set spare 0
  foreach entry [dict get $census $class chains] {
    lassign [dict get $chains [lindex $entry 1] timing] slack delay launch capture
    if {[string is double -strict $launch] && [string is double -strict $capture]} {
      lappend skews [expr {$capture - $launch}]
    }
    if {[string is double -strict $delay]} {
      lappend delays $delay
      lappend misses [expr {$slack - $delay}]
      lappend slacks $slack
      if {$slack - $delay >= 0.0} {
        incr spare
      }
    }
  }
  set buffers [dict get $census $class buffers]
  set area [dict get $census $class area]
  set total_area [expr {$total_area + $area}]
  lappend lines [format "%-7s %8d %9.1f %7d %5.1f%% %6s %6s %6s %6s %6d" $class $buffers $area \
    [llength [dict get $census $class chains]] [expr {100.0 * $buffers / $total_buffers}] [mean $skews] [mean $delays] \
    [mean $slacks] [mean $misses] $spare]
}
lappend lines [format "%-7s %8d %9.1f %7d" total $total_buffers $total_area [dict size $chains]]

# Write the longest chains of each class
lappend lines ""
lappend lines "Longest chains: buffers, series depth, hold slack, chain delay, launch and capture clock (ps), head, endpoints and worst startpoint"
foreach class $classes {
  lappend lines ""
  lappend lines [format "%-7s %7s %5s %6s %6s %6s %7s  %s" $class buffers depth slack delay launch capture "head / endpoint / startpoint"]
  # Rank by size, then by the bare slack, so that among equal chains the most needed come first
  set ranked {}
  foreach entry [dict get $census $class chains] {
    lassign $entry size head
    lassign [dict get $chains $head timing] slack delay
    lappend ranked [list $size [expr {[string is double -strict $delay] ? $slack - $delay : 1e9}] $head]
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $ranked]]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry size bare head
    set chain [dict get $chains $head]
    lassign [dict get $chain timing] slack delay launch capture start end
    set endpoints [dict get $chain endpoints]
    set shown [lindex $endpoints 0]
    if {[llength $endpoints] > 1} {
      append shown " and [expr {[llength $endpoints] - 1}] more"
    }
    set figures {}
    foreach figure [list $slack $delay $launch $capture] {
      lappend figures [expr {[string is double -strict $figure] ? [format %.1f $figure] : "-"}]
    }
    lappend lines [format "%-7s %7d %5d %6s %6s %6s %7s  %s / %s / %s" "" $size [dict get $chain depth] {*}$figures \
      $head $shown $start]
  }
}

# Write the macro chains by macro
# A macro whose clock comes late against its own request flops needs many more buffers than one
# whose gate hangs on an early tree buffer.
set by_macro {}
foreach entry [dict get $census macro chains] {
  lassign $entry size head
  foreach endpoint [dict get $chains $head endpoints] {
    regsub {/[^/]+$} $endpoint {} cell
    if {[dict exists $macro_cells $cell]} {
      dict incr by_macro $cell $size
      break
    }
  }
}
lappend lines ""
lappend lines [format "%-48s %8s %7s" "macro chains by macro" buffers clk]
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $by_macro] {
  lappend lines [format "%-48s %8d %7.1f" $cell $count [get_property [dict get $clock_pin_of $cell] arrival_max_rise]]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts "hold_report: wrote $report_file"

# Write the table of hold buffers
# One row for each buffer, with its cell, the class of its chain and the chain's head, for the
# power breakdown by class (scripts/power_classes.py). The report above stays as it was.
set rows {}
dict for {head chain} $chains {
  foreach name [dict get $chain members] {
    lappend rows [list $name [[[dict get $hold_buffers $name] getMaster] getName] [dict get $chain class] $head]
  }
}
if {[llength $rows] != [dict size $hold_buffers]} {
  error "hold_report: the table holds [llength $rows] rows for [dict size $hold_buffers] hold buffers"
}
set table [open $table_file.new w]
puts $table [join {buffer cell class chain} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $table [join $row \t]
}
close $table
file rename -force $table_file.new $table_file
puts "hold_report: wrote $table_file, [llength $rows] buffers"
