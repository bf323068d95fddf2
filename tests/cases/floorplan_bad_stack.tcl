# ----------------------------------------------------------------
# floorplan_bad_stack.tcl  Placed partition with macros and pins out of order
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: M3 is not north of M2
# Expect: pin chan_mute stands over the macros

read_db $::env(IN)
set block [ord::get_db_block]
set die   [$block getDieArea]

# Table macros of branches 2 and 3
foreach inst [$block getInsts] {
    if {[string match {*branch*2*u_macro} [$inst getName]]} {
        set second $inst
    }
    if {[string match {*branch*3*u_macro} [$inst getName]]} {
        set third $inst
    }
}

# M2 and M3 trade places
set south [$second getLocation]
set north [$third getLocation]
foreach inst [list $second $third] location [list $north $south] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}

# chan_mute over the middle of M3
set macro [$third getBBox]
set pin   [lindex [[$block findBTerm chan_mute] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x     [expr {([$macro xMin] + [$macro xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]

write_db $::env(OUT)
