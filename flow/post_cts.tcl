# ----------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------

# The port delays count from the mean clock arrival of the built tree, so
# the constraints are read again once it exists. The flow has dropped
# SDC_FILE by this stage, so the path comes in CONSTRAINTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_CLOCK_TARGET)]} {
    source $::env(FLOW_DIR)/port_clock.tcl
}
source $::env(FLOW_DIR)/clock_sinks.tcl
estimate_parasitics -placement

report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Span repeaters for nets that repair has split or joined, and their slew
if {[info exists ::env(SPAN_REPEATERS)]} {
    source $::env(SPAN_REPEATERS)
    estimate_parasitics -placement
    repair_design_helper
}

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
