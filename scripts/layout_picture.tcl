# Layout picture from a DEF, for the run records

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# lower metals off, so macros, straps and cells show
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
