# ----------------------------------------------------------------
# post_global_place.tcl  Scan chains, table nets and span repeaters
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/dec_channel/table_nets.tcl
source $::env(SPAN_REPEATERS)
