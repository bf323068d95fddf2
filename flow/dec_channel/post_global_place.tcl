# ----------------------------------------------------------------
# post_global_place.tcl  Scan chains and table nets once placed
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/dec_channel/table_nets.tcl
