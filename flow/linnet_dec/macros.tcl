# ----------------------------------------------------------------
# macros.tcl  Channel partitions along the south edge
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# Partitions by channel index
array unset channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dec_channel"} {
        continue
    }
    if {![regexp {chan(\d+)} [$inst getName] -> index]} {
        utl::error FLW 930 "No channel index in partition name [$inst getName]"
    }
    set channel($index) $inst
}
if {[lsort [array names channel]] ne {0 1 2 3}} {
    utl::error FLW 931 "Expected partitions u_chan0 to u_chan3, found [lsort [array names channel]]"
}

# West to east in channel order, 40 um above the south edge
set width [expr {[[$channel(0) getMaster] getWidth] / $dbu}]
set pitch [expr {$width + $::env(CHANNEL_GAP)}]
set x     [expr {[$die xMin] / $dbu + $::env(PARTITION_MARGIN)}]
set y     [expr {[$die yMin] / $dbu + 40.0}]
foreach index {0 1 2 3} {
    set inst $channel($index)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 932 [format "u_chan%d at (%.3f, %.3f)" $index [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}]]
    set x [expr {$x + $pitch}]
}
