# ----------------------------------------------------------------
# clock_sinks.tcl  Clock tree fanout and leaf sinks checked
# ----------------------------------------------------------------

# Every clock net must stay within the kit's fanout limit of 8, and the
# flow stops where one does not. The tree builder also hangs a register
# that no leaf cluster takes on a branch net, at the far end of a long
# wire, where its clock pin once switched at 231 ps at the typical corner
# against 150 ps. The cluster settings (CTS_ARGS) are chosen to leave none,
# and any that remains is listed for the sign-off clock slew check.
# Antenna diodes are no sinks: the router's antenna repair may hang several
# on a long clock net, and the sign-off command's fanout limit sets them
# aside as well.
set block            [ord::get_db_block]
set fanout           8
set misses           0
set branch_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks     0
    set leaves    0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL" || [$master getName] eq "sg13g2_antennanp"} {
            continue
        }
        incr sinks
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            incr leaves
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
                  ![string match *lgcp* [$master getName]]} {
            lappend registers [$inst getName]
        }
    }
    if {$sinks > $fanout} {
        utl::warn FLW 980 "Clock net [$net getName] drives $sinks sinks, above $fanout"
        incr misses
    }
    if {$leaves > 0 && [llength $registers] > 0} {
        utl::warn FLW 981 "Clock net [$net getName] feeds leaf buffers and registers: [join $registers {, }]"
        incr branch_registers [llength $registers]
    }
}
if {$misses > 0} {
    utl::error FLW 982 "Clock tree has $misses nets over the fanout limit of $fanout"
}
utl::info FLW 983 "Clock tree within a fanout of $fanout, with $branch_registers registers off the leaf buffers"
