# Lane picture

source [file join [file dirname [info script]] .. common stage.tcl]

read_lef [flow::env TECH_LEF]
read_lef [flow::env CELL_LEF]
foreach lef [flow::env MACRO_LEFS] {
  read_lef $lef
}
read_def [flow::env FLOW_INPUT]
save_image -width 1200 [flow::env FLOW_IMAGE]
