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

source [file join [file dirname [info script]] floorplan_chain_lib.tcl]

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
