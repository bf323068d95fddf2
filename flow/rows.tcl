# ----------------------------------------------------------------
# rows.tcl  Row cuts around macros, blockages and keep-outs
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(ROW_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep-out
# Every layer below TopMetal2 is obstructed there for the grid and the
# router, and a blockage keeps the cells out.
if {[info exists ::env(KEEP_OUT)] && $::env(KEEP_OUT) ne ""} {
    lassign [lmap value $::env(KEEP_OUT) {expr {round($value * $dbu)}}] x_low y_low x_high y_high
    odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x_low $y_low $x_high $y_high
    }
}

# Rows under hard blockages
# Rows are cut back to the blockage's west and east edges, so that neither
# cells nor Metal1 rails are placed inside it.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
            [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set pitch  [$site getWidth]
        set start  [$box xMin]
        set end    [$box xMax]
        set y      [$box yMin]
        odb::dbRow_destroy $row

        set west_sites [expr {([$area xMin] - $start) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $west_sites $pitch
        }
        set east_start [expr {$start + (([$area xMax] - $start + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($end - $east_start) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}
