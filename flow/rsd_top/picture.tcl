# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the layers named in PICTURE_HIDE, so that the cells under the grid show
set options {}
foreach layer [split $::env(PICTURE_HIDE)] {
  if {$layer ne ""} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
