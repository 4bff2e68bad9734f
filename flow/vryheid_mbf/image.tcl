# ============================================================================
# image.tcl
# Picture of the routed top
# ============================================================================

read_db build/vryheid_mbf/final.odb

# save_image works only inside a running GUI, which Qt renders offscreen
# when no display is set. Fill and the power straps are hidden, so that the
# cells and the signal routing show.
set picture [file normalize build/vryheid_mbf/final.png]

gui::show [list apply {{picture} {
  gui::set_display_controls "Misc/Instances/*"                 visible false
  gui::set_display_controls "Instances/Physical/Fill cell"     visible false
  gui::set_display_controls "Nets/Power"                       visible false
  gui::set_display_controls "Nets/Ground"                      visible false
  gui::set_display_controls "Rows/*"                           visible false
  gui::fit
  save_image -resolution 2.0 $picture
}} $picture] false
