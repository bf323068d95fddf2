# ----------------------------------------------------------------
# floorplan_bad_columns.tcl  Placed partition with uneven columns and forked chain
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: M1 leaves side columns of
# Expect: chain scan_in[0] forks after 3 flops

read_db $::env(IN)

source [file join [file dirname [info script]] floorplan_chain_lib.tcl]

set dbu [$block getDbUnitsPerMicron]

# Table macro of branch 1
foreach inst [$block getInsts] {
    if {[string match {*branch*1*u_macro} [$inst getName]]} {
        set macro $inst
    }
}

# M1 moves 10 um east
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[lindex $location 0] + 10 * $dbu}] [lindex $location 1]
$macro setPlacementStatus FIRM

# Third flop of chain 0
set flop [first_flop {scan_in[0]}]
foreach step {1 2} {
    set flop [next_flop $flop]
}
set net [[$flop findITerm Q] getNet]

# Chain 1 flop joins it
set taken [next_flop [first_flop {scan_in[1]}]]
[$taken findITerm SCD] disconnect
[$taken findITerm SCD] connect $net

write_db $::env(OUT)
