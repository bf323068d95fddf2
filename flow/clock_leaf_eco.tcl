# ----------------------------------------------------------------
# clock_leaf_eco.tcl  Branch-net registers moved onto leaf buffers
# ----------------------------------------------------------------

# A register that the tree builder leaves on a branch net sits at the far
# end of a long wire, and its clock pin switches slower than the sign-off
# limit of 150 ps at the typical corner. In the routed ECO rounds each such
# register is moved to the nearest leaf buffer on the same branch that has
# room under the fanout limit of 8, which gives it one leaf stage like its
# neighbours. Where every leaf is full, it gets a leaf buffer of its own.
source $::env(FLOW_DIR)/clock_leaves.tcl

set block       [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved       0
foreach pin [::branch_clock_pins $block] {
    lassign $pin iterm leaves
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set nearest  ""
    set distance 0
    foreach leaf $leaves {
        if {[llength [[[$leaf findITerm X] getNet] getITerms]] > 8} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $d < $distance} {
            set nearest  $leaf
            set distance $d
        }
    }
    if {$nearest eq ""} {
        set index 0
        while {[$block findInst "clkbuf_sink_$index"] ne "NULL"} {
            incr index
        }
        set nearest  [odb::dbInst_create $block $leaf_master "clkbuf_sink_$index"]
        set leaf_net [odb::dbNet_create $block "clknet_sink_$index"]
        $leaf_net setSigType CLOCK
        [$nearest findITerm A] connect $net
        [$nearest findITerm X] connect $leaf_net
        $nearest setLocation $x $y
        $nearest setPlacementStatus PLACED
    }
    set leaf_net [[$nearest findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    utl::info FLW 984 "Clock pin [[$iterm getInst] getName] moved from [$net getName] to [$leaf_net getName]"
    incr moved
}
utl::info FLW 987 "Registers moved to leaf clock buffers: $moved"
