# ----------------------------------------------------------------
# views.tcl  Partition abstract and timing view of one corner
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

# A built tree is read with its propagated latency, and the port budgets
# then count from its mean arrival.
set stage [lindex [split [file tail $::env(ODB)] _] 0]
set built [expr {[string is integer -strict $stage] && $stage >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
set ::timing_views 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$built} {
    set_propagated_clock [all_clocks]
}
if {$built && $stage >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_DIR)/views_$::env(CORNERS).spef
    read_spef $::env(VIEW_DIR)/views_$::env(CORNERS).spef
} else {
    estimate_parasitics -placement
}

# write_timing_model adds source latency to the model
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
report_clock_latency -include_internal_latency
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
