# Layout picture from a stage's DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

set supplies [expr {[info exists ::env(PICTURE_SUPPLIES)] && $::env(PICTURE_SUPPLIES)}]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Nets/Signal true} \
  $::env(PICTURE_PNG)
