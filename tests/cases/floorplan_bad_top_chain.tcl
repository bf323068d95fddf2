# ----------------------------------------------------------------
# floorplan_bad_top_chain.tcl  Placed top with misrouted scan chains
# ----------------------------------------------------------------
# Level: linnet_dec
# Expect: chain scan_in[8] runs into u_chan0/scan_in[0]
# Expect: chain scan_in[9] changes clock at
# Expect: without a lockup latch

read_db $::env(IN)

source [file join [file dirname [info script]] floorplan_chain_lib.tcl]

# Chain 8 turns into a partition chain
set flop [first_flop {scan_in[8]}]
foreach step {1 2 3 4 5 6 7 8 9} {
    set flop [next_flop $flop]
}
set net  [[$flop findITerm Q] getNet]
[[next_flop $flop] findITerm SCD] disconnect
set input [[$block findInst u_chan0] findITerm {scan_in[0]}]
$input disconnect
$input connect $net

# A clk_dsp flop inside chain 9
set flop [first_flop {scan_in[9]}]
foreach step {1 2 3 4} {
    set flop [next_flop $flop]
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk_dsp] getNet]

write_db $::env(OUT)
