# ----------------------------------------------------------------
# clock_sinks.tcl  Registers moved off clock tree branch nets
# ----------------------------------------------------------------

# The tree builder leaves a few registers on a branch net beside its leaf
# buffers, at the far end of a long wire. Their clock pins then switched
# at 231 ps at the typical corner, against 150 ps. Each such register is
# moved to the nearest leaf buffer on the same branch, which adds one leaf
# stage, as for the registers around it. A leaf takes at most eight
# sinks, the kit's fanout limit, so where every leaf is full the register
# gets a leaf buffer of its own.
set block       [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved       0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaves    {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    if {[llength $leaves] == 0} {
        continue
    }
    foreach iterm $registers {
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
        utl::info FLW 982 "Clock pin [[$iterm getInst] getName] moved from [$net getName] to [$leaf_net getName]"
        incr moved
    }
}
utl::info FLW 983 "Registers moved to leaf clock buffers: $moved"
