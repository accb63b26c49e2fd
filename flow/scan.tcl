# Scan flop swap

source flow/common.tcl
read_checkpoint 2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Find the clk domain
# Walk from the clk port through clock gates and buffers, so that the TAP's tck flops stay out.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^(ICG|BUF|CKINV|INV)} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}
set clock_flops [clock_sinks [$block findNet clk]]
puts "scan: [llength $clock_flops] registers on clk"

# Swap each clk flop for its scan twin
# Synchronizer flops stay plain so that no chain ends on a first stage. SDFHx* has only QN, like the
# DFFHQNx* it replaces, so the function is unchanged and the chains invert from flop to flop.
set swapped 0
set skipped 0
foreach inst $clock_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    incr skipped
    continue
  }
  if {[regexp {sync_stage|u_rst_sync|u_\w*_sync} $name]} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops, left $skipped plain"

# Drive every clock gate's test enable from scan_en
# Synthesis ties the test enable of the gates that it infers low, so the flops behind them would miss
# every shift clock. The tie nets also feed data pins, so each gate pin is moved on its own.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "TIELO*" [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "scan: clock gate [$inst getName] takes its test enable from [expr {$net eq "NULL" ? "nothing" : [$net getName]}], neither scan_en nor a low tie"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}
puts "scan: $gates clock gates, $moved test enables moved from a low tie to scan_en"

write_checkpoint_files 2_scan
puts "scan: done"
