# Netlist of a layout checkpoint

set stage $::env(EQUIV_STAGE)
source flow/common.tcl
read_checkpoint $stage.odb
set block [ord::get_db_block]

# Write the netlist
# Tap and filler cells have no function and no Liberty view, so they stay out of every netlist.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULT_DIR)/$stage.v
puts "netlist: wrote $::env(RESULT_DIR)/$stage.v"

# Write a copy without the scan outputs
# The RTL ties the scan outputs low and the chains drive them only after stitching, so the
# equivalence check takes these ports off both sides. Their drivers stay in the copy.
foreach port $::env(SCAN_OUTPUTS) {
  set removed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*" $name]} {
      # Placement keeps port nets from repairs; this copy is only written, so the mark goes.
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    error "netlist: no port $port to take off"
  }
  puts "netlist: took off $removed bits of $port"
}
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(EQUIV_NETLIST)
puts "netlist: wrote $::env(EQUIV_NETLIST)"
