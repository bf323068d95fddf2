# ----------------------------------------------------------------
# floorplan_bad_halo.tcl  Placed partition with a cell and a row in a halo
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: cell CELL_HALO_TEST within the halo of
# Expect: row ROW_HALO_TEST within the halo of
# Expect: supply pin VDD on TopMetal2, planned TopMetal1
# Expect: pin bist_en on the north edge, planned south

read_db $::env(IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# A buffer moves to 1 um above the macro of branch 1
foreach inst [$block getInsts] {
    if {[string match {*branch*1*u_macro} [$inst getName]]} {
        set macro [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro xMin] + 20 * $dbu}] [expr {[$macro yMax] + $dbu}]
        $inst setPlacementStatus PLACED
        $inst rename CELL_HALO_TEST
        break
    }
}

# A row of ten sites starts 1 um above that macro
set row [lindex [$block getRows] 0]
odb::dbRow_create $block ROW_HALO_TEST [$row getSite] [expr {[$macro xMin] + 40 * $dbu}] \
    [expr {[$macro yMax] + $dbu}] R0 HORIZONTAL 10 [[$row getSite] getWidth]

# One VDD strap moves up to TopMetal2
set pin [lindex [[$block findBTerm VDD] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer TopMetal2] $x_low $y_low $x_high $y_high

# bist_en stands on the north edge
set port [$block findBTerm bist_en]
if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [odb::dbNet_create $block bist_en] bist_en]
    $port setIoType INPUT
    set pin [odb::dbBPin_create $port]
} else {
    set pin [lindex [$port getBPins] 0]
    foreach box [$pin getBoxes] {
        odb::dbBox_destroy $box
    }
}
set x [expr {[$die xMin] + 20 * $dbu}]
odb::dbBox_create $pin [$tech findLayer Metal2] $x [expr {[$die yMax] - 800}] [expr {$x + 200}] [$die yMax]
$pin setPlacementStatus PLACED

write_db $::env(OUT)
