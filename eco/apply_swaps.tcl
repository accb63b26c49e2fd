# Threshold swaps of the change from a list

source flow/common.tcl

set out $::env(ECO_OUT)
read_db $out/$::env(ECO_FROM).odb
set block [ord::get_db_block]

# Swap each listed cell to its twin
# A twin has the same footprint and pins, so every routed wire stays as it is.
set count 0
set handle [open $::env(ECO_SWAP_LIST)]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap: no cell $name in $::env(ECO_FROM)"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "swap: $name is a [[$inst getMaster] getName], not $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL"} {
    error "swap: no master $after"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "swap: $count cells swapped"

write_db $out/$::env(ECO_TO).odb
write_def $out/$::env(ECO_TO).def
puts "swap: done"
