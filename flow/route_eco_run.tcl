# ----------------------------------------------------------------
# route_eco_run.tcl  One round of timing repair on a routed database
# ----------------------------------------------------------------
# ODB in, OUTPUT_ODB out, and REPORT with the round's extracted slack and
# electrical misses after it. A round whose input is already clean in the
# flow's extraction (setup slack of 0.05 ns, no hold, slew or load miss,
# no register on a clock branch net;
# OpenSTA's fanout count crashes on this database) copies the database unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/extract.tcl

source $::env(FLOW_DIR)/clock_leaves.tcl

proc ::eco_state {label} {
    set setup  [sta::worst_slack -max]
    set hold   [sta::worst_slack -min]
    set slew   [sta::max_slew_violation_count]
    set cap    [sta::max_capacitance_violation_count]
    set branch [llength [::branch_clock_pins [ord::get_db_block]]]
    return [format "%s setup %.3f hold %.3f slew %d capacitance %d branch %d" \
        $label $setup $hold $slew $cap $branch]
}

# Layer RC serves the nets that repair adds, until the next extraction.
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_extracted $::env(RESULTS_DIR)/5_2_route_eco_in.spef [list $::env(CONSTRAINTS_SDC)]
set before [::eco_state "before"]
utl::info FLW 991 $before

# A register left on a clock branch net also needs the round
set branch_pins [llength [::branch_clock_pins [ord::get_db_block]]]
set clean [expr {[sta::worst_slack -max] >= 0.05 && [sta::worst_slack -min] >= 0.0 &&
                 [sta::max_slew_violation_count] == 0 &&
                 [sta::max_capacitance_violation_count] == 0 && $branch_pins == 0}]
if {$clean} {
    utl::info FLW 992 "Input is clean: no repair in this round"
    set fh [open $::env(REPORT) w]
    puts $fh "$before\nunchanged"
    close $fh
    exec cp $::env(ODB) $::env(OUTPUT_ODB)
    exit
}

set ::eco_extracted 1
source $::env(FLOW_DIR)/route_eco.tcl
write_db $::env(OUTPUT_ODB)

# The round's result, extracted from the database just written
read_extracted $::env(RESULTS_DIR)/5_2_route_eco_out.spef [list $::env(CONSTRAINTS_SDC)]
set after [::eco_state "after"]
utl::info FLW 993 $after
set fh [open $::env(REPORT) w]
puts $fh "$before\n$after"
close $fh
