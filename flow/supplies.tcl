# ----------------------------------------------------------------
# supplies.tcl  Supply pins of cells added after the grid
# ----------------------------------------------------------------

# Port buffers and repair buffers come after the grid, so the stored
# connection rules are applied to them again.
global_connect
