# ----------------------------------------------------------------
# route_eco_run.tcl  Timing repair of a routed database on its own
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/route_eco.tcl
write_db $::env(OUTPUT_ODB)
