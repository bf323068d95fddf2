# ----------------------------------------------------------------
# floorplan_bad_guard_chains.tcl  Placed partition checked without chains
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: SCAN_CHAINS=
# Expect: FAIL flow setting SCAN_CHAINS is missing or empty

read_db $::env(IN)
write_db $::env(OUT)
