# ----------------------------------------------------------------
# floorplan_bad_top_spacing.tcl  Placed top with partitions and scan output astray
# ----------------------------------------------------------------
# Level: linnet_dec
# Expect: u_chan1 stands 30.00 um from the south edge, planned 40
# Expect: u_chan3 ends
# Expect: um below the keep-out, planned at least 60
# Expect: u_chan2/scan_out[0] does not reach scan_out[4] alone

read_db $::env(IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# u_chan1 moves 10 um south
set partition [$block findInst u_chan1]
set location  [$partition getLocation]
$partition setPlacementStatus PLACED
$partition setLocation [lindex $location 0] [expr {[lindex $location 1] - 10 * $dbu}]
$partition setPlacementStatus FIRM

# u_chan3 moves 100 um north
set partition [$block findInst u_chan3]
set location  [$partition getLocation]
$partition setPlacementStatus PLACED
$partition setLocation [lindex $location 0] [expr {[lindex $location 1] + 100 * $dbu}]
$partition setPlacementStatus FIRM

# u_chan2 first chain open
[[$block findInst u_chan2] findITerm {scan_out[0]}] disconnect

write_db $::env(OUT)
