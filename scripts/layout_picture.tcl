# ============================================================================
# layout_picture.tcl
# PNG of a placed DEF, for the documents
# ============================================================================
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen, and with PICTURE_LEFS,
# PICTURE_DEF and PICTURE_PNG set. Supply straps are hidden so that banks,
# cells and channels show.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width 700 {*}$hidden $::env(PICTURE_PNG)
