# Top picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Draw the cells and blocks without the grid
# Display controls act only in a running viewer, so the image is saved from inside one.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  save_image -width 1600 $::env(FLOW_IMAGE)
} false
puts "flow: wrote $::env(FLOW_IMAGE)"
