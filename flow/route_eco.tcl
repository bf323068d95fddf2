# ----------------------------------------------------------------
# route_eco.tcl  Timing repair on the routed layout, extracted
# ----------------------------------------------------------------

# The routed partition missed setup by 1.9 ns on the readback nets that
# cross the M1 and M2 span, which the parasitics estimated at global route
# had passed, and hold by 0.1 ns at the SRAM inputs. Slew, setup and hold
# are repaired here with extracted parasitics.
#
# The router here neither reads back its own off-grid access to ports and
# macro pins (DRT-1010) nor keeps the wires of nets that it does not
# route: with only the touched nets' wires removed, it routed every net
# again over the old wires (124,000 markers). So every signal and clock
# net loses its wires and is routed again on the updated guides.
set block [ord::get_db_block]

# A net that shares an instance's name breaks the netlist and the SPEF.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# In a round of its own (route_eco_run.tcl) the layout is extracted already.
if {![info exists ::eco_extracted]} {
    source $::env(FLOW_DIR)/extract.tcl
    read_extracted $::env(RESULTS_DIR)/5_2_route_eco.spef [list $::env(CONSTRAINTS_SDC)]
}
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
source $::env(FLOW_DIR)/clock_sinks.tcl
source $::env(FLOW_DIR)/clock_leaf_eco.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
if {[info exists ::env(SPAN_REPEATERS)]} {
    source $::env(SPAN_REPEATERS)
}

# Nets that repair adds or changes are timed on estimates until the next
# extraction, and rerouting moves others, so slew, load and setup keep
# margins. The extraction here reads the sign-off corners' capacitance, so
# setup no longer needs the 0.45 ns that once stood in for it.
#
# repair_design passes over a net that case analysis holds constant. At the
# top that left the scan_mode net (4.2 mm from one port buffer to the four
# partitions and the reset bypass) at 2.69 ns of slew against 2.51 ns,
# which sign-off judges. The ports in ECO_FREE_CASE_PORTS are freed for
# repair_design only and held at 0 again for timing repair, as the flow's
# constraints hold them.
set free_ports {}
if {[info exists ::env(ECO_FREE_CASE_PORTS)]} {
    foreach name $::env(ECO_FREE_CASE_PORTS) {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            utl::error FLW 997 "ECO_FREE_CASE_PORTS: no port $name"
        }
        lappend free_ports $port
        unset_case_analysis $port
    }
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
foreach port $free_ports {
    set_case_analysis 0 $port
}
repair_timing -setup -setup_margin 0.15 -verbose
# The flow drops HOLD_SLACK_MARGIN in its routing step, where this file
# runs first.
set hold_margin 0.05
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    set hold_margin $::env(HOLD_SLACK_MARGIN)
}
repair_timing -hold -setup_margin 0.2 -hold_margin $hold_margin -verbose
detailed_placement
check_placement

global_route -end_incremental

# Nets to route again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 990 "Nets rerouted after repair: $rerouted"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
}
global_connect

# No extraction follows here: it drops the router's patches, and the
# database is written after this step. The final report extracts again.
