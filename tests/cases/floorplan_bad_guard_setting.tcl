# ----------------------------------------------------------------
# floorplan_bad_guard_setting.tcl  Placed partition checked without ROW_HALO
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: ROW_HALO=
# Expect: flow setting ROW_HALO is missing, so utilization over the core less the macros and halos cannot be read
# Expect: flow setting ROW_HALO is missing, so the macro halos cannot be held

read_db $::env(IN)
write_db $::env(OUT)
