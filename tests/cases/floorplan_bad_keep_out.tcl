# ----------------------------------------------------------------
# floorplan_bad_keep_out.tcl  Placed top with objects inside the keep-out
# ----------------------------------------------------------------
# Level: linnet_dec
# Expect: instance keep_out_case_buffer inside the keep-out
# Expect: row ROW_KEEP_OUT_CASE inside the keep-out
# Expect: supply shape of VDD on Metal1 inside the keep-out
# Expect: signal fab_out_data[63] routed inside the keep-out
# Expect: signal fab_out_data[62] routed inside the keep-out
# Expect: signal fab_in_valid routed on TopMetal2
# Expect: north pin fab_in_ready east of the west three quarters
# Expect: no hard placement blockage covers the keep-out

read_db $::env(IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Keep-out corner
set keep_x [expr {[$die xMin] + round(0.75 * [$die dx])}]
set keep_y [expr {[$die yMin] + round(0.80 * [$die dy])}]
set x      [expr {$keep_x + 200 * $dbu}]
set y      [expr {$keep_y + 100 * $dbu}]

# Buffer inside
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] keep_out_case_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

# Row inside
set row [lindex [$block getRows] 0]
odb::dbRow_create $block ROW_KEEP_OUT_CASE [$row getSite] $x [expr {$y + 20 * $dbu}] \
    R0 HORIZONTAL 10 [[$row getSite] getWidth]

# Metal1 rail inside
set rails [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $rails [$tech findLayer Metal1] $x [expr {$y + 40 * $dbu}] \
    [expr {$x + 100 * $dbu}] [expr {$y + 40 * $dbu + 300}] STRIPE

# Wire into the keep-out
set net   [$block findNet {fab_out_data[63]}]
set pin   [lindex [[$block findBTerm {fab_out_data[63]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set start [expr {([$box xMin] + [$box xMax]) / 2}]
set wire_y [expr {[$box yMin] - 10 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $start $wire_y
$encoder addPoint [expr {$keep_x + 150 * $dbu}] $wire_y
$encoder end

# Wire across the keep-out
set net    [$block findNet {fab_out_data[62]}]
set wire_y [expr {$keep_y + 50 * $dbu}]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {$keep_x - 100 * $dbu}] $wire_y
$encoder addPoint [$die xMax] $wire_y
$encoder end

# TopMetal2 wire
set net   [$block findNet fab_in_valid]
set pin   [lindex [[$block findBTerm fab_in_valid] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set start [expr {([$box xMin] + [$box xMax]) / 2}]
set wire_y [expr {[$box yMin] - 120 * $dbu}]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer TopMetal2] ROUTED
$encoder addPoint $start $wire_y
$encoder addPoint [expr {$start + 100 * $dbu}] $wire_y
$encoder end

# North pin over the keep-out
set pin [lindex [[$block findBTerm fab_in_ready] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]

# Soft blockage only
foreach blockage [$block getBlockages] {
    $blockage setSoft
}

write_db $::env(OUT)
