# ----------------------------------------------------------------
# macros.tcl  Table macro stack of the channel partition
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Table macros by branch
# The branch index is taken from the generate scope in the instance name.
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
array unset table
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} {
        continue
    }
    if {![regexp -nocase {branch\D{0,3}(\d+)} [$inst getName] -> branch]} {
        utl::error FLW 910 "No branch index in macro name [$inst getName]"
    }
    if {[info exists table($branch)]} {
        utl::error FLW 911 "Two table macros for branch $branch"
    }
    set table($branch) $inst
}
if {[lsort [array names table]] ne {0 1 2 3}} {
    utl::error FLW 912 "Expected table macros of branches 0 to 3, found [lsort [array names table]]"
}

# Stack from south to north
# M1 and M2 stand back to back, with their pin edges facing the two bands.
# The stack is centred, which leaves the side columns equal.
set master        [$table(0) getMaster]
set macro_width   [expr {[$master getWidth] / double($dbu)}]
set macro_height  [expr {[$master getHeight] / double($dbu)}]
set back_gap      2.0
set x             [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - $macro_width / 2.0}]
set y_m0          [expr {[$core yMin] / double($dbu)}]
set y_m1          [expr {$y_m0 + $macro_height + $::env(BAND_L1)}]
set y_m2          [expr {$y_m1 + $macro_height + $back_gap}]
set y_m3          [expr {[$core yMax] / double($dbu) - $macro_height}]

foreach {branch y orient} [list \
        0 $y_m0 MX \
        1 $y_m1 R0 \
        2 $y_m2 MX \
        3 $y_m3 R0] {
    set inst $table($branch)
    set grid 0.005
    set y    [expr {round($y / $grid) * $grid}]
    set x    [expr {round($x / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 913 [format "M%d %s %s at (%.3f, %.3f)" $branch [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Side columns along M1 and M2
# Every net between the two bands climbs here, so the columns beside the
# back-to-back pair hold no cells and keep Metal2 and Metal4 for routing.
# Rows there would bring the grid's Metal1 to TopMetal1 via stacks into
# the columns, and global routing then overflowed across the span.
lassign $::env(ROW_HALO) halo_x halo_y
set span_low  [expr {[[$table(1) getBBox] yMin] - round($halo_y * $dbu)}]
set span_high [expr {[[$table(2) getBBox] yMax] + round($halo_y * $dbu)}]
set stack     [$table(1) getBBox]
odb::dbBlockage_create $block [$core xMin] $span_low [$stack xMin] $span_high
odb::dbBlockage_create $block [$stack xMax] $span_low [$core xMax] $span_high
