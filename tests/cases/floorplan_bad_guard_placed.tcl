# ----------------------------------------------------------------
# floorplan_bad_guard_placed.tcl  Routed partition without its placed database
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: PLACED_ODB=/nonexistent/placed.odb
# Expect: routed layout without a readable placed database (PLACED_ODB) to report beside it

read_db $::env(IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# One Metal2 wire makes the layout a routed one
set x [expr {[$core xMin] + 40 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$block findNet chan_mute]]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x [expr {[$core yMin] + 500 * $dbu}]
$encoder addPoint $x [expr {[$core yMin] + 510 * $dbu}]
$encoder end

write_db $::env(OUT)
