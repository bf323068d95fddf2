# ----------------------------------------------------------------
# congestion.tcl  Global-route outlook of the placed design
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB)
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
report_wire_length -net * -global_route -summary
