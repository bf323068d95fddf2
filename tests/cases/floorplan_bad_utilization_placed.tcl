# ----------------------------------------------------------------
# floorplan_bad_utilization_placed.tcl  Placed partition over the ceiling
# ----------------------------------------------------------------
# Usage: IN=placed.odb OUT=bad.odb openroad -exit floorplan_bad_utilization_placed.tcl
# Level: dec_channel
# Expect: over the rows above 52% + 1
# Cells are added until they fill 52% of the core less the macros and
# halos, about 53.7% of the rows, and the database stays unrouted, so only
# the placement's ceiling of 53% applies.

read_db $::env(IN)
source [file join [file dirname [info script]] floorplan_utilization_lib.tcl]

fill_core_to $block 0.52
lassign [readings $block] rows core
puts [format "cells over the rows %.2f%%, over the core less the macros and halos %.2f%%" $rows $core]
if {$rows <= 53.0 || $core > 53.0} {
    puts "readings out of the case's plan"
    exit 1
}
write_db $::env(OUT)
