# ----------------------------------------------------------------
# floorplan_bad_chain_loop.tcl  Placed partition with a looped and an open chain
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: chain scan_in[0] reaches
# Expect: a second time
# Expect: chain scan_in[1] breaks at the open output of

read_db $::env(IN)

source [file join [file dirname [info script]] floorplan_chain_lib.tcl]

# Chain 0 loops back to its first flop
set first [first_flop {scan_in[0]}]
set third [next_flop [next_flop $first]]
set head  [[$first findITerm SCD] getNet]
[$third findITerm Q] disconnect
[$third findITerm Q] connect $head

# Chain 1 loses an output
set flop [next_flop [next_flop [first_flop {scan_in[1]}]]]
[$flop findITerm Q] disconnect

write_db $::env(OUT)
