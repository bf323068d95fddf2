# ----------------------------------------------------------------
# floorplan_bad_utilization.tcl  Routed partition below its utilization
# ----------------------------------------------------------------
# Usage: IN=placed.odb OUT=bad.odb openroad -exit floorplan_bad_utilization.tcl
# Level: dec_channel
# Expect: routed utilization
# Expect: outside 51% to 53%
# One signal net gets a short Metal2 wire, so the check takes the database
# as routed, and a third of the standard cells are removed, which leaves
# utilization well below 51%.

read_db $::env(IN)
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
set removed 0
foreach inst $cells {
    if {$removed % 3 == 0} {
        odb::dbInst_destroy $inst
    }
    incr removed
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 0} {
        break
    }
}
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder end

write_db $::env(OUT)
