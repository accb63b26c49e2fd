# Common setup of the layout stages

# Read the kit and the SRAM view
proc read_design_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Open a checkpoint
proc read_checkpoint {name} {
  read_db $::env(RESULT_DIR)/$name
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Write a checkpoint and its DEF
proc write_checkpoint_files {name} {
  write_db $::env(RESULT_DIR)/$name.odb
  write_def $::env(RESULT_DIR)/$name.def
}

# Tie every cell to the rails, repair and fill cells included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
