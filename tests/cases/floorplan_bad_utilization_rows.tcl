# ----------------------------------------------------------------
# floorplan_bad_utilization_rows.tcl  Routed partition over the window on the rows
# ----------------------------------------------------------------
# Usage: IN=placed.odb OUT=bad.odb openroad -exit floorplan_bad_utilization_rows.tcl
# Level: dec_channel
# Expect: over the rows outside 51% to 53%
# Cells are added until they fill 52% of the core less the macros and
# halos, the target on that reading, which puts them at about 53.7% of the
# rows, above the window.

read_db $::env(IN)
source [file join [file dirname [info script]] floorplan_utilization_lib.tcl]

fill_core_to $block 0.52
lassign [readings $block] rows core
puts [format "cells over the rows %.2f%%, over the core less the macros and halos %.2f%%" $rows $core]
if {$rows <= 53.0 || $core < 51.0 || $core > 53.0} {
    puts "readings out of the case's plan"
    exit 1
}
mark_routed $block
write_db $::env(OUT)
