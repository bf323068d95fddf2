# ----------------------------------------------------------------
# floorplan_bad.tcl  Placed partition that breaks the floorplan
# ----------------------------------------------------------------
# Usage: IN=placed.odb OUT=bad.odb openroad -exit floorplan_bad.tcl
# Level: dec_channel
# Expect: pin smp_valid on the south edge, planned north
# Expect: M1 is MX, planned R0
# M1 is turned to MX and smp_valid moves to the south edge, so the
# floorplan check must report both.

read_db $::env(IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match {*branch*1*u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm smp_valid] getBPins] {
    set box    [lindex [$pin getBoxes] 0]
    set low    [$box xMin]
    set high   [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    $pin setPlacementStatus PLACED
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] \
        $low [$die yMin] $high [expr {[$die yMin] + $height}]
}

write_db $::env(OUT)
