# ----------------------------------------------------------------
# floorplan_bad_chain_ports.tcl  Placed partition with crossed chains and a plain flop
# ----------------------------------------------------------------
# Level: dec_channel
# Expect: chain scan_in[0] ends at scan_out[1], planned scan_out[0]
# Expect: chain scan_in[1] ends at scan_out[0], planned scan_out[1]
# Expect: 1 flops are not scan flops, first

read_db $::env(IN)

source [file join [file dirname [info script]] floorplan_chain_lib.tcl]

# Output buffers of both chains
foreach port {scan_out[0] scan_out[1]} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer($port) [$iterm getInst]
        }
    }
}

# Scan outputs crossed
set zero [[$buffer(scan_out\[0\]) findITerm A] getNet]
set one  [[$buffer(scan_out\[1\]) findITerm A] getNet]
[$buffer(scan_out\[0\]) findITerm A] disconnect
[$buffer(scan_out\[1\]) findITerm A] disconnect
[$buffer(scan_out\[0\]) findITerm A] connect $one
[$buffer(scan_out\[1\]) findITerm A] connect $zero

# Fifth flop of chain 1 and its neighbours
set previous [first_flop {scan_in[1]}]
foreach step {1 2 3} {
    set previous [next_flop $previous]
}
set flop [next_flop $previous]
set following [next_flop $flop]

# Chain 1 closes over the fifth flop
[$following findITerm SCD] disconnect
[$following findITerm SCD] connect [[$previous findITerm Q] getNet]

# Fifth flop without scan
set name     [$flop getName]
set location [$flop getLocation]
set orient   [$flop getOrient]
set nets {}
foreach pin {D CLK RESET_B Q} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
}
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
foreach {pin net} $nets {
    [$plain findITerm $pin] connect $net
}

write_db $::env(OUT)
