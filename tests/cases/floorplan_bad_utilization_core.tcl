# ----------------------------------------------------------------
# floorplan_bad_utilization_core.tcl  Routed partition just below on the core
# ----------------------------------------------------------------
# Usage: IN=placed.odb OUT=bad.odb openroad -exit floorplan_bad_utilization_core.tcl
# Level: dec_channel
# Expect: routed utilization 50.5% over the core less the macros and their halos outside 51% to 53%
# Cells are added until they fill 50.5% of the core less the macros and
# halos, which puts them at about 52.2% of the rows, inside the window.
# This is the partition of run 19 (50.4% and 52.1%) with 0.1 point added.

read_db $::env(IN)
source [file join [file dirname [info script]] floorplan_utilization_lib.tcl]

fill_core_to $block 0.505
lassign [readings $block] rows core
puts [format "cells over the rows %.2f%%, over the core less the macros and halos %.2f%%" $rows $core]
if {$rows < 51.0 || $rows > 53.0 || $core >= 51.0 || $core < 50.45} {
    puts "readings out of the case's plan"
    exit 1
}
mark_routed $block
write_db $::env(OUT)
