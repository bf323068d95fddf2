# ----------------------------------------------------------------
# floorplan_bad_guard_design.tcl  Empty design without floorplan rules
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: FAIL no floorplan rules for dec_channel_unplanned

read_db $::env(IN)
set chip [[ord::get_db] getChip]
odb::dbBlock_destroy [$chip getBlock]
odb::dbBlock_create $chip dec_channel_unplanned
write_db $::env(OUT)
