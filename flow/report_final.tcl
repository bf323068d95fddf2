# ----------------------------------------------------------------
# report_final.tcl  Final layout timing at one corner
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/extract.tcl
read_db $::env(ODB)

# A sign-off mode file, when given, is read ahead of the flow's constraints.
set mode flow
set constraints {}
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    set mode [file rootname [file tail $::env(MODE_SDC)]]
    lappend constraints $::env(MODE_SDC)
}
lappend constraints $::env(CONSTRAINTS_SDC)
read_extracted $::env(RESULTS_DIR)/6_final.spef $constraints

set report $::env(REPORT)
set channel [open $report w]
puts $channel "Final timing of $::env(DESIGN_NAME), [file tail $::env(ODB)], $mode constraints, $::env(CORNERS) corner, extracted"
close $channel

# Summary
tee -quiet -file $report -append {report_worst_slack -max -digits 3}
tee -quiet -file $report -append {report_tns -max -digits 3}
tee -quiet -file $report -append {report_worst_slack -min -digits 3}
tee -quiet -file $report -append {report_tns -min -digits 3}
tee -quiet -file $report -append {report_clock_min_period}
tee -quiet -file $report -append {report_clock_latency -include_internal_latency}

# Worst paths by group
tee -quiet -file $report -append {report_checks -path_delay max -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}
tee -quiet -file $report -append {report_checks -path_delay min -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

puts "Final timing report: $report"
