# ----------------------------------------------------------------
# floorplan_bad_guard_core.tcl  Placed partition with halos over the core
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: ROW_HALO=2000 2000
# Expect: FAIL no core area outside the macros and their halos in floorplan_bad_guard_core.odb

read_db $::env(IN)
write_db $::env(OUT)
