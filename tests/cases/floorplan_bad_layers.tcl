# ----------------------------------------------------------------
# floorplan_bad_layers.tcl  Placed partition with pins and supply on wrong layers
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: MAX_ROUTING_LAYER=TopMetal1
# Expect: flow routes signals up to TopMetal1, planned Metal5
# Expect: pin chan_en on TopMetal1, above Metal5
# Expect: supply shape of VDD on Metal2
# Expect: signal chan_mute routed on TopMetal1

read_db $::env(IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# chan_en up to TopMetal1
set pin [lindex [[$block findBTerm chan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer TopMetal1] $x_low $y_low $x_high $y_high

# Metal2 strap in the west column
set straps [lindex [[$block findNet VDD] getSWires] 0]
set x [expr {[$core xMin] + 10 * $dbu}]
odb::dbSBox_create $straps [$tech findLayer Metal2] $x [expr {[$core yMin] + 500 * $dbu}] \
    [expr {$x + 2 * $dbu}] [expr {[$core yMin] + 700 * $dbu}] STRIPE

# chan_mute wire on TopMetal1
set x [expr {[$core xMin] + 40 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$block findNet chan_mute]]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x [expr {[$core yMin] + 500 * $dbu}]
$encoder addPoint $x [expr {[$core yMin] + 600 * $dbu}]
$encoder end

write_db $::env(OUT)
