# ============================================================================
# final_image.tcl
# Picture of the routed tile
# ============================================================================

read_db build/mbf_tile/final.odb

# save_image works only inside a running GUI, which Qt renders offscreen
# when no display is set. The supply straps and fill are hidden, so that
# the SRAMs, the logic and its wires show.
set picture [file normalize build/mbf_tile/final.png]

gui::show [list apply {{picture} {
    gui::set_display_controls "Layers/TopMetal1"             visible false
    gui::set_display_controls "Layers/TopMetal2"             visible false
    gui::set_display_controls "Nets/Power"                   visible false
    gui::set_display_controls "Nets/Ground"                  visible false
    gui::set_display_controls "Instances/Physical/*"         visible false
    gui::set_display_controls "Rows/*"                       visible false
    gui::fit
    save_image -resolution 1.0 $picture
}} $picture] false
