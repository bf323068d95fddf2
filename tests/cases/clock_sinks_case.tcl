# ----------------------------------------------------------------
# clock_sinks_case.tcl  Good and bad input of flow/clock_sinks.tcl
# ----------------------------------------------------------------
# Usage: ODB=LAYOUT.odb NET=CLOCK_NET openroad -exit tests/cases/clock_sinks_case.tcl
# on a layout with its clock tree, with a clock net of five sinks or fewer
# (run 28: 5_1_grt.odb, clknet_1_0_1_clk_dsp). Twelve antenna diodes on the
# net must pass the check; four registers more must fail it (FLW-0982).
set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] ../../flow]]
read_db $::env(ODB)
set block [ord::get_db_block]
set name  $::env(NET)
set net   [$block findNet $name]
if {$net eq "NULL"} {
    puts "clock_sinks_case: FAIL, no net $name"
    exit 1
}

set diode [[ord::get_db] findMaster sg13g2_antennanp]
for {set k 0} {$k < 12} {incr k} {
    set inst [odb::dbInst_create $block $diode "case_diode_$k"]
    [$inst findITerm [[lindex [$diode getMTerms] 0] getName]] connect $net
}
set status 0
if {[catch {source $::env(FLOW_DIR)/clock_sinks.tcl} message]} {
    puts "clock_sinks_case: FAIL, twelve diodes failed the check: $message"
    set status 1
} else {
    puts "clock_sinks_case: twelve diodes passed, as expected"
}

# The check's own loops reuse the name net
set net   [$block findNet $name]
set moved 0
foreach inst [$block getInsts] {
    if {$moved >= 4} {
        break
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    $pin disconnect
    $pin connect $net
    incr moved
}
if {[catch {source $::env(FLOW_DIR)/clock_sinks.tcl} message] && [string match *FLW-0982* $message]} {
    puts "clock_sinks_case: four registers more failed the check, as expected"
} else {
    puts "clock_sinks_case: FAIL, four registers more passed the check"
    set status 1
}
exit $status
