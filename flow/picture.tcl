# Picture of the placed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULT_DIR)/4_place.def

# Draw cells, macros and pins without the supply straps
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(RESULT_DIR)/psu.png]
