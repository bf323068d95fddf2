# ----------------------------------------------------------------
# floorplan_bad_top_guards.tcl  Placed top missing a partition and pins
# ----------------------------------------------------------------
# Level: linnet_dec
# Setting: KEEP_OUT=
# Expect: flow setting KEEP_OUT is missing
# Expect: no partition u_chan2
# Expect: no pins of mod1_data
# Expect: no u_chan2 or no port scan_in[4]

read_db $::env(IN)
set block [ord::get_db_block]

# Partition 2
odb::dbInst_destroy [$block findInst u_chan2]

# Modulator 1 pins
foreach bterm [$block getBTerms] {
    if {[string match {mod1_data*} [$bterm getName]]} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

write_db $::env(OUT)
