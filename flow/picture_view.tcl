# ----------------------------------------------------------------
# picture_view.tcl  Display settings of the layout picture
# ----------------------------------------------------------------

# Nets and filler cells are left out, so the cells show and the file
# stays small.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
