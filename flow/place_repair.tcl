# ----------------------------------------------------------------
# place_repair.tcl  Setup repair ahead of detailed placement
# ----------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

# Slew and load limits again, since the SRAM inputs' 0.6 ns limit is the
# tightest and setup repair can leave long nets to them on small drivers.
repair_design_helper
report_wns
report_tns
global_connect
