# ==============================================================================
# picture.tcl -- layout picture of a stage DEF
# ==============================================================================

source flow/kit.tcl
read_kit_lefs
if {[info exists ::env(LAYOUT_BLOCK_LEF)]} {
  read_lef $::env(LAYOUT_BLOCK_LEF)
}
read_def $::env(LAYOUT_DEF)

set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
