# Top picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Width of the picture in pixels
set flow_image_width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]

# Draw the cells and blocks without the grid
# Display controls act only in a running viewer, so the image is saved from inside one.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  save_image -width $::flow_image_width $::env(FLOW_IMAGE)
} false
puts "flow: wrote $::env(FLOW_IMAGE)"
