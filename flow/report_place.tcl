# ----------------------------------------------------------------
# report_place.tcl  Placed timing at the slow corner
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

# A sign-off mode file, when given, is read ahead of the flow's constraints.
set mode flow
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    set mode [file rootname [file tail $::env(MODE_SDC)]]
    read_sdc $::env(MODE_SDC)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set channel [open $report w]
puts $channel "Placed timing of $::env(DESIGN_NAME), [file tail $::env(ODB)], $mode constraints, parasitics from placement"
close $channel

# Summary
tee -quiet -file $report -append {report_worst_slack -max}
tee -quiet -file $report -append {report_wns -max}
tee -quiet -file $report -append {report_tns -max}
tee -quiet -file $report -append {report_worst_slack -min}

# Worst paths by clock group at the slow corner
tee -quiet -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3}
tee -quiet -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 40 \
    -endpoint_path_count 1 -format end -digits 3}
tee -quiet -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

puts "Placed timing report: $report"
