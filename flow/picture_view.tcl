# ----------------------------------------------------------------
# picture_view.tcl  Display settings of the layout picture
# ----------------------------------------------------------------

gui::set_display_controls "Nets/*" visible false
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
