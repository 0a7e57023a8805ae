# Layout picture for run records

# Read the views and the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save a small picture, of the whole layout or of an area in um
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
} else {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
}
