# ----------------------------------------------------------------
# floorplan_bad_top.tcl  Placed top that breaks the floorplan
# ----------------------------------------------------------------
# Level: linnet_dec
# Setting: KEEP_OUT=2000 1454.54 3636 1818.18
# Expect: flow setting KEEP_OUT is
# Expect: mod2_data starts at x
# Expect: u_chan2 is MY, planned R0
# Expect: no TopMetal1 obstruction covers the keep-out
# Expect: scan_in[3] reaches nothing, planned u_chan1/scan_in[1] alone

read_db $::env(IN)
set block [ord::get_db_block]

# mod1_data and mod2_data trade places, bit by bit
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set one [lindex [[$block findBTerm "mod1_data\[$bit\]"] getBPins] 0]
    set two [lindex [[$block findBTerm "mod2_data\[$bit\]"] getBPins] 0]
    set shapes {}
    foreach pin [list $one $two] {
        set box [lindex [$pin getBoxes] 0]
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $one {*}[lindex $shapes 1]
    odb::dbBox_create $two {*}[lindex $shapes 0]
}

# u_chan2 is mirrored
set partition [$block findInst u_chan2]
$partition setPlacementStatus PLACED
$partition setOrient MY
$partition setPlacementStatus FIRM

# The keep-out loses its TopMetal1 obstruction
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# The second chain of u_chan1 is cut from its top-level input
[[$block findInst u_chan1] findITerm {scan_in[1]}] disconnect

write_db $::env(OUT)
