# ============================================================================
# image.tcl
# Picture of the placed tile
# ============================================================================

read_db build/mbf_tile/place.odb

# save_image works only inside a running GUI, which Qt renders offscreen
# when no display is set.
set picture [file normalize build/mbf_tile/place.png]

gui::show [list apply {{picture} {
    gui::set_display_controls "Misc/Instances/*"   visible false
    gui::set_display_controls "Nets/*"             visible false
    gui::set_display_controls "Layers/TopMetal1"   visible false
    gui::set_display_controls "Layers/TopMetal2"   visible false
    gui::set_display_controls "Rows/*"             visible false
    gui::fit
    save_image -resolution 2.0 $picture
}} $picture] false
