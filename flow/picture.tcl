# Density map of the final layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULT_DIR)/9_final.def

# Shade the cell density
# Single cells are far below one pixel at this size, so the picture shows their density on a 4 um
# grid instead. The macros read as full.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild

# Draw macros, pins and the density without the supply straps and signal wires
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  [file normalize $::env(RESULT_DIR)/psu.png]
