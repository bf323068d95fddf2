# ----------------------------------------------------------------
# antenna_eco.tcl  Diodes at the gates of a strict antenna report
# ----------------------------------------------------------------

# The kit's antenna deck counts any diffusion on a net as a diode, and the
# router's antenna repair counts the driver's diffusion from the LEF, so
# neither flags a gate that a long wire reaches at a metal step where its
# driver is not yet joined. The project's strict reading does: three gates
# at ratios of 200.3 to 202.3 in run 20, where repair_antennas found none
# even with a ratio margin of 5. The report gives each gate's polygon, not
# its pin, so the cell under it gets a diode beside it on every routed input
# net. Every net is then routed again, as in the timing rounds, and the
# round's extracted slack before and after is written to REPORT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/extract.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Gate polygons of the report
set channel [open $::env(ANTENNA_REPORT)]
set text    [read $channel]
close $channel
set points {}
foreach {match coordinates} [regexp -all -inline {polygon: \(([^)]*)\)} $text] {
    set xs {}
    set ys {}
    foreach point [split $coordinates ";"] {
        lassign [split $point ","] x y
        lappend xs $x
        lappend ys $y
    }
    lappend points [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 * $dbu)}] \
                         [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * $dbu)}]]
}
if {$points eq {}} {
    utl::error FLW 942 "No gate polygon in $::env(ANTENNA_REPORT)"
}

# Cells under the polygons
set flagged [dict create]
foreach point [lsort -unique $points] {
    lassign $point x y
    set found ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$box xMin] <= $x && $x <= [$box xMax] &&
            [$box yMin] <= $y && $y <= [$box yMax]} {
            set found $inst
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 943 "No cell under the antenna item at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    dict set flagged [$found getName] $found
}

# Slack of the input, extracted
read_extracted $::env(RESULTS_DIR)/5_2_route_antenna_in.spef [list $::env(CONSTRAINTS_SDC)]
set before [format "before rerouting: setup %.3f hold %.3f slew %d capacitance %d" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]

remove_fillers
global_route -start_incremental

# Diodes beside the flagged cells
set lines {}
set added 0
dict for {name inst} $flagged {
    lassign [$inst getLocation] x y
    set here 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} ||
            [$net getWire] eq "NULL"} {
            continue
        }
        set cell [odb::dbInst_create $block $diode "antenna_eco_diode_$added"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend lines "$name/[[$iterm getMTerm] getName] [$net getName] [$cell getName]"
        incr added
        incr here
    }
    if {$here == 0} {
        utl::error FLW 944 "Flagged cell $name has no routed input net for a diode"
    }
}
utl::info FLW 945 "Antenna diodes beside [dict size $flagged] flagged cells: $added"
global_connect
detailed_placement
check_placement
global_route -end_incremental

# Every net routed again
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
}
set markers $::env(REPORTS_DIR)/5_route_antenna_drc.rpt
if {![file exists $markers] || [file size $markers] > 0} {
    utl::error FLW 946 "Routing violations left after the antenna round, or no marker file: $markers"
}
global_connect
write_db $::env(OUTPUT_ODB)

# The round's slack, extracted from the database just written
read_extracted $::env(RESULTS_DIR)/5_2_route_antenna.spef [list $::env(CONSTRAINTS_SDC)]
set channel [open $::env(REPORT) w]
puts $channel "Antenna diodes of [file tail $::env(ANTENNA_REPORT)]: $added beside [dict size $flagged] cells"
puts $channel [join $lines "\n"]
puts $channel $before
puts $channel [format "after rerouting: setup %.3f hold %.3f slew %d capacitance %d" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
close $channel
