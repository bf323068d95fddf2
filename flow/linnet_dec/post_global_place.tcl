# ----------------------------------------------------------------
# post_global_place.tcl  FIFO areas and scan chains once placed
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/linnet_dec/fifo_place.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
