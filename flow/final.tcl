# Final database, DEF and netlist

source flow/common.tcl
read_checkpoint $::env(FINAL_FROM).odb

# Write the layout
write_checkpoint_files 9_final

# Write the netlist
# Tap and filler cells have no function and no Liberty view, so they stay out of it.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULT_DIR)/9_final.v
puts "final: wrote $::env(RESULT_DIR)/9_final.v"
