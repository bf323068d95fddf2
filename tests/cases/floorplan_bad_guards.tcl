# ----------------------------------------------------------------
# floorplan_bad_guards.tcl  Placed partition missing rows, pins and a macro
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: no rows in floorplan_bad_guards.odb
# Expect: port bist_en has no pin
# Expect: no table macro of branch 2
# Expect: no supply pins
# Expect: chain scan_in[1]: no port

read_db $::env(IN)
set block [ord::get_db_block]

# Rows
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

# Port pins
foreach pin [[$block findBTerm bist_en] getBPins] {
    odb::dbBPin_destroy $pin
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
odb::dbBTerm_destroy [$block findBTerm {scan_in[1]}]

# Table macro of branch 2
foreach inst [$block getInsts] {
    if {[string match {*branch*2*u_macro} [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

write_db $::env(OUT)
