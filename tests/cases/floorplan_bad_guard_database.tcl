# ----------------------------------------------------------------
# floorplan_bad_guard_database.tcl  Partition check pointed at no database
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: ODB=/nonexistent/floorplan_bad_guard_database.odb
# Expect: [ERROR ORD-0007] /nonexistent/floorplan_bad_guard_database.odb does not exist.

read_db $::env(IN)
write_db $::env(OUT)
