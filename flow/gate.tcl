# Flow gate on the final layout in one mode

source flow/common.tcl
set mode $::env(GATE_MODE)
set failures {}

# Read the layout at both corners with its extracted wires
read_db $::env(RESULT_DIR)/9_final.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/9_final.spef
}
set ::clock_tree_built 1
puts "gate: reading constraints/$mode.sdc"
read_sdc constraints/$mode.sdc
set block [ord::get_db_block]

# Count unconstrained endpoints
# Two kinds are expected and left out of the count: input ports that drive nothing (ch_tuser[7:6]
# are reserved and read by no logic), and the first scan flop of each chain outside shift, whose
# only path starts at a scan_in port that the SDC sets false in that mode.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set scan_heads {}
if {$mode ne "shift"} {
  foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 256 && [llength $nets] > 0} {incr depth} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[$iterm isInputSignal]} {
          dict set scan_heads "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
}
set unconstrained {}
set expected 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    incr expected
  } elseif {[dict exists $scan_heads $name]} {
    incr expected
  } else {
    lappend unconstrained $name
  }
}
puts "gate: $mode: [llength $unconstrained] unconstrained endpoints ($expected expected ones left out)"
if {[llength $unconstrained] > 0} {
  puts "gate: first unconstrained: [lrange $unconstrained 0 9]"
  lappend failures "unconstrained endpoints"
}

# Check the placement and the macros
if {[catch {check_placement -verbose} message]} {
  puts "gate: $mode: $message"
  lappend failures "illegal placement"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend failures "macro [$inst getName] not fixed"
  }
}

# Check the supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    puts "gate: $mode: $message"
    lappend failures "supply $net"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "gate: $mode: $floating unconnected supply pins"
if {$floating > 0} {
  lappend failures "unconnected supply pins"
}

# Count unrouted signal nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "gate: $mode: [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
  puts "gate: first unrouted: [lrange $unrouted 0 4]"
  lappend failures "unrouted nets"
}

# Time both corners
foreach corner {slow fast} {
  foreach kind {max min} {
    set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
      lappend failures "no $kind path at $corner"
      continue
    }
    set slack [get_property $path_end slack]
    puts [format "gate: %s: worst %s slack at %s %.1f ps, %s" $mode $kind $corner $slack \
      [get_full_name [get_property $path_end endpoint]]]
    puts [format "FIGURE %s_%s_%s_ps %.1f" $mode $kind $corner $slack]
    if {$slack < 0} {
      report_checks -path_delay $kind -corner $corner -format full_clock_expanded -fields {cap slew fanout} -digits 1
    }
  }
}

if {[llength $failures] > 0} {
  puts "gate: $mode: FAIL: [join $failures {, }]"
  exit 1
}
puts "gate: $mode: PASS"
