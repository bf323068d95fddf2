# ----------------------------------------------------------------
# floorplan_chain_lib.tcl  Scan chain walks shared by the chain cases
# ----------------------------------------------------------------

set block [ord::get_db_block]

# Scan data load on a net, through buffers and delay cells, nearest first
proc scan_load {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                set output [$inst findITerm X]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# First flop of a chain: the scan data load behind the input buffers
proc first_flop {port} {
    set flop [scan_load [[$::block findBTerm $port] getNet]]
    if {$flop eq ""} {
        error "no scan flop behind $port"
    }
    return $flop
}

proc next_flop {flop} {
    set next [scan_load [[$flop findITerm Q] getNet]]
    if {$next eq ""} {
        error "no scan flop after [$flop getName]"
    }
    return $next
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
