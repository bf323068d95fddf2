# ----------------------------------------------------------------
# floorplan_bad_utilization_core.tcl  Routed partition full over its rows, thin over its core
# ----------------------------------------------------------------
# Usage: IN=placed.odb OUT=bad.odb openroad -exit floorplan_bad_utilization_core.tcl
# Level: dec_channel
# Expect: routed utilization
# Expect: outside 51% to 53%
# Rows are removed from the top of the core until the cells fill 52% of
# the rows that remain, while the core less the macros and their halos
# stays as it was, so the figure that the check holds stays below 51%. One
# signal net gets a short Metal2 wire, so the check takes the database as
# routed. Runs 15 to 24 built partitions of this kind, at 52.1% over the
# rows and 50.4% over the core less the macros and halos.

read_db $::env(IN)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

proc row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [$box dx] * [$box dy] / $::dbu / $::dbu}]
    }
    return $area
}

# Highest rows first
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -decreasing -index 0 $rows]
foreach entry $rows {
    if {$cell_area / [row_area $block] >= 0.52} {
        break
    }
    odb::dbRow_destroy [lindex $entry 1]
}
set figure [expr {100.0 * $cell_area / [row_area $block]}]
if {$figure < 51.0 || $figure > 53.0} {
    puts [format "rows read %.1f%%, not within 51%% to 53%%" $figure]
    exit 1
}
puts [format "cells over the remaining rows: %.1f%%" $figure]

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
