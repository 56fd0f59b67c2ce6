# Layout picture

read_db $::env(RDOQ_IMAGE_DB)

# Draw cell density after placement, and the signal wiring once routed
# Supply nets are hidden, since the M8 and M9 mesh would cover everything else.
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
if { [string match *3_place* $::env(RDOQ_IMAGE_DB)] } {
  gui::set_heatmap Placement ShowNumbers 0
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 640 {*}$options $::env(RDOQ_IMAGE_PNG)
