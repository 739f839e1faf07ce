# ============================================================================
# picture.tcl
# Cell density picture of the top level
# ============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# At this size single cells are under a pixel, so the picture shows their
# density over the macros, the partitions' outlines and the pins. The
# display controls need the viewer, which runs the block below and closes.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
