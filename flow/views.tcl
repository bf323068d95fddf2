# ----------------------------------------------------------------
# views.tcl  Partition abstract and timing view of one corner
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC's driving cell would be counted into every input arc and again by
# the top's own driver, so the views see ideal drivers.
set_drive 0 [all_inputs]

set stage [lindex [split [file tail $::env(ODB)] _] 0]
if {[string is integer -strict $stage] && $stage >= 4} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# write_timing_model adds source latency to the model
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
