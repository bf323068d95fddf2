# ----------------------------------------------------------------
# floorplan_chain_lib.tcl  Scan chain walks shared by the chain cases
# ----------------------------------------------------------------

set block [ord::get_db_block]

# First flop of a chain: the scan data load behind the input buffer
proc first_flop {port} {
    set buffer [[lindex [[[$::block findBTerm $port] getNet] getITerms] 0] getInst]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    error "no scan flop behind $port"
}

proc next_flop {flop} {
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    error "no scan flop after [$flop getName]"
}

# Last flop of a chain: the driver ahead of the output buffer
proc last_flop {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no flop ahead of $port"
}
