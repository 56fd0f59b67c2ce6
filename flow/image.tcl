# Layout picture

read_db $::env(RDOQ_IMAGE_DB)

# Draw cell density after placement, and the signal wiring once routed
# The supply straps on M5 to M9 are drawn with their layers whatever the net
# controls say, and would cover everything else, so those layers are hidden.
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
if { [string match *3_place* $::env(RDOQ_IMAGE_DB)] } {
  gui::set_heatmap Placement ShowNumbers 0
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 640 {*}$options $::env(RDOQ_IMAGE_PNG)
