# ----------------------------------------------------------------
# floorplan_bad_chain.tcl  Placed partition with broken scan chains
# ----------------------------------------------------------------
# Level: dec_channel
# Setting: SCAN_CHAINS=scan_in[0] scan_out[0] clk_dsp
# Expect: flow setting SCAN_CHAINS is
# Expect: chain scan_in[1] breaks after 0 flops
# Expect: does not come from scan_en
# Expect: on clk_test
# Expect: a synchronizer stage
# Expect: chains on clk_dsp are unequal
# Expect: scan flops are on no chain

read_db $::env(IN)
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

# Chain 1 loses its first link
[[first_flop {scan_in[1]}] findITerm SCD] disconnect

# The first flop of chain 0 takes its scan enable from an undriven net
set first [first_flop {scan_in[0]}]
set stub  [odb::dbNet_create $block scan_enable_stub]
[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $stub

# The second flop of chain 0 moves to a clock port of its own
set second [next_flop $first]
set clock  [odb::dbNet_create $block clk_test]
set port   [odb::dbBTerm_create $clock clk_test]
$port setIoType INPUT
[$second findITerm CLK] disconnect
[$second findITerm CLK] connect $clock

# Chain 0 ends on a flop named as a synchronizer stage
[last_flop {scan_out[0]}] rename {u_sync.stage_q[0]}

write_db $::env(OUT)
