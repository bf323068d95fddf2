# ----------------------------------------------------------------
# post_global_place.tcl  FIFO areas, reset copies and scan chains
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/linnet_dec/fifo_place.tcl
source $::env(FLOW_DIR)/linnet_dec/reset_copies.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
