# Layout picture for run records

# Read the views and the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save a small picture
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
