# ----------------------------------------------------------------
# place_repair.tcl  Setup repair ahead of detailed placement
# ----------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

# Span repeaters for nets that repair has split or joined
if {[info exists ::env(SPAN_REPEATERS)]} {
    source $::env(SPAN_REPEATERS)
    estimate_parasitics -placement
}

# Slew and load limits again, since the SRAM inputs' 0.6 ns limit is the
# tightest and setup repair can leave long nets to them on small drivers.
repair_design_helper
report_wns
report_tns
global_connect
