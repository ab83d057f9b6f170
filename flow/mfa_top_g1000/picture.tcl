# Picture of the placed top: slices, pins and the density of the top's cells.
# Cells are too small to draw one by one at this scale, so the placement
# density map stands in for them.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach {control visible} {
  "Layers/*" false
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Tracks/*" false
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $visible]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
