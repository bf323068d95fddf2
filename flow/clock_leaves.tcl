# ----------------------------------------------------------------
# clock_leaves.tcl  Registers left on clock tree branch nets
# ----------------------------------------------------------------

# Clock pins of registers on a clock net that also drives leaf buffers,
# each as a pair of the pin and its net's leaf buffers
proc ::branch_clock_pins {block} {
    set pins {}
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
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match clkbuf_leaf_* [$inst getName]]} {
                lappend leaves $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
                      ![string match *lgcp* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {[llength $leaves] == 0} {
            continue
        }
        foreach iterm $registers {
            lappend pins [list $iterm $leaves]
        }
    }
    return $pins
}
