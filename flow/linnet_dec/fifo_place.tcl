# ----------------------------------------------------------------
# fifo_place.tcl  Sample FIFOs moved above their partitions
# ----------------------------------------------------------------

# Each FIFO keeps the arrangement that global placement gave it and is
# scaled into its own area, where detailed placement legalizes it. The
# placer's own fence regions diverged on this floorplan (GPL-0305).
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Partitions and their sample pins
array unset channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dec_channel" && [regexp {chan(\d+)} [$inst getName] -> index]} {
        set channel($index) $inst
    }
}
set pin_box [[[$channel(0) getMaster] findMTerm {smp_data[0]}] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set north   [expr {[[$channel(0) getBBox] yMax] / $dbu}]
lassign $::env(KEEP_OUT) keep_x keep_y

# Areas by channel
# FIFOs 0 to 2 stand right above their partition's sample pins. FIFO 2
# stays below the keep-out, so it is wider and lower. FIFO 3 takes the
# corner just west of the keep-out, since its partition lies under it.
set width   240.0
set height  190.0
set clear   [expr {[lindex $::env(ROW_HALO) 1] + 5.0}]
set bottom  [expr {$north + $clear}]
foreach index {0 1 2 3} {
    set x_pins [expr {[[$channel($index) getBBox] xMin] / $dbu + $pin_x}]
    switch $index {
        2 {
            set area [list [expr {$x_pins - 1.6 * $width}] $bottom [expr {$x_pins + 20.0}] [expr {$keep_y - 10.0}]]
        }
        3 {
            set area [list [expr {$keep_x - 10.0 - $width}] [expr {$keep_y - 5.0}] [expr {$keep_x - 10.0}] \
                [expr {$keep_y - 5.0 + $height}]]
        }
        default {
            set area [list [expr {$x_pins - $width + 20.0}] $bottom [expr {$x_pins + 20.0}] [expr {$bottom + $height}]]
        }
    }
    lassign $area x_low y_low x_high y_high

    set members {}
    foreach inst [$block getInsts] {
        if {[string match "g_fifo\\\[$index\\\].*" [string map {\\ {}} [$inst getName]]]} {
            lappend members $inst
        }
    }
    set from_x_low 1e12
    set from_y_low 1e12
    set from_x_high -1e12
    set from_y_high -1e12
    foreach inst $members {
        lassign [$inst getLocation] x y
        set from_x_low  [expr {min($from_x_low, $x)}]
        set from_y_low  [expr {min($from_y_low, $y)}]
        set from_x_high [expr {max($from_x_high, $x)}]
        set from_y_high [expr {max($from_y_high, $y)}]
    }
    set scale_x [expr {($x_high - $x_low - 10.0) * $dbu / max(1.0, $from_x_high - $from_x_low)}]
    set scale_y [expr {($y_high - $y_low - 10.0) * $dbu / max(1.0, $from_y_high - $from_y_low)}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set new_x [expr {round($x_low * $dbu + ($x - $from_x_low) * $scale_x)}]
        set new_y [expr {round($y_low * $dbu + ($y - $from_y_low) * $scale_y)}]
        $inst setLocation $new_x $new_y
    }
    utl::info FLW 970 [format "FIFO %d: %d cells into x %.1f..%.1f y %.1f..%.1f" $index [llength $members] \
        $x_low $x_high $y_low $y_high]
}
