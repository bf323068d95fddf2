# ----------------------------------------------------------------
# floorplan_utilization_lib.tcl  Shared steps of the utilization cases
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [$master isFiller] ||
            [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
    }
    return $area
}

proc row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [$box dx] * [$box dy] / $::dbu / $::dbu}]
    }
    return $area
}

# Core less the macros and their 5 um halos, each clipped to the core
proc free_area {block} {
    set core  [$block getCoreArea]
    set halo  [expr {round(5.0 * $::dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
                            [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
    }
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set covered 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set xa [lindex $xs $i]
            set ya [lindex $ys $j]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $x1 > $xa && $y0 <= $ya && $y1 > $ya} {
                    set covered [expr {$covered + ([lindex $xs [expr {$i + 1}]] - $xa) * ([lindex $ys [expr {$j + 1}]] - $ya)}]
                    break
                }
            }
        }
    }
    return [expr {([$core dx] * double([$core dy]) - $covered) / $::dbu / $::dbu}]
}

# Copies of one buffer on an existing cell's site until the cells fill
# the given share of the core less the macros and halos
proc fill_core_to {block share} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set area   [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
            break
        }
    }
    lassign [$inst getLocation] x y
    set need  [expr {$share * [free_area $block] - [cell_area $block]}]
    set count [expr {int(ceil($need / $area))}]
    for {set index 0} {$index < $count} {incr index} {
        set copy [odb::dbInst_create $block $master "utilization_case_$index"]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}

# One short Metal2 wire, so the check takes the database as routed
proc mark_routed {block} {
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
}

proc readings {block} {
    set cells [cell_area $block]
    return [list [expr {100.0 * $cells / [row_area $block]}] [expr {100.0 * $cells / [free_area $block]}]]
}
