read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
set options [list \
  {Nets/Power} $::env(PICTURE_GRID) \
  {Nets/Ground} $::env(PICTURE_GRID) \
  {Instances/Physical/Fill cell} false \
  {Misc/Scale bar} true]
set display {}
foreach {option value} $options {
  lappend display -display_option [list $option $value]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$display $::env(PICTURE_FILE)
