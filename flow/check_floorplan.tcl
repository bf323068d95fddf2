# ----------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan
# ----------------------------------------------------------------

read_db $::env(ODB)

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set design   [$block getName]
set failures 0

set target_utilization    52.0
set utilization_tolerance 1.0
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc layer_rank {name} {
    global layer_order
    return [lsearch -exact $layer_order $name]
}

proc overlaps {box x_low y_low x_high y_high} {
    return [expr {[$box xMin] < $x_high && [$box xMax] > $x_low &&
                  [$box yMin] < $y_high && [$box yMax] > $y_low}]
}

# ----------------------------------------------------------------
# Plan by level
# ----------------------------------------------------------------
# Pin edges: patterns in order, the first match decides
switch $design {
    dec_channel {
        set signal_layer Metal5
        set grid_layers  {Metal1 Metal4 Metal5 TopMetal1}
        set pin_edges {
            clk_dsp south mod_data* south scan_* south
            * north
        }
    }
    linnet_dec {
        set signal_layer TopMetal1
        set grid_layers  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
        set pin_edges {
            mod*_data* south clk_dsp south rst_dsp_n south scan_* south
            fab_* north clk_fab north rst_fab_n north
        }
    }
    default {
        fail "no floorplan rules for $design"
        exit 1
    }
}
puts "Floorplan check of $design, [file tail $::env(ODB)]"
puts [format "  die  %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------
# Standard-cell area without fill over the rows, which cover the core less
# the macros, their halos and any keep-out.
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller] ||
        [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area == 0} {
    fail "no rows"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    puts [format "  utilization %.1f%% (%d cells, %.0f um2 over %.0f um2 of rows)" \
        $utilization $cells $cell_area $row_area]
    # The target is the partition's, and the top is reported only.
    if {$design eq "dec_channel"} {
        puts [format "  target %.0f%%, failing above %.0f%%" $target_utilization \
            [expr {$target_utilization + $utilization_tolerance}]]
    }
    if {$design eq "dec_channel" && $utilization > $target_utilization + $utilization_tolerance} {
        fail [format "utilization %.1f%% above %.0f%% + %.0f" $utilization $target_utilization $utilization_tolerance]
    }
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
proc pin_edge {box} {
    global die
    set edges {}
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    return $edges
}

set pin_count 0
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_rank $layer] > [layer_rank $signal_layer]} {
                fail "pin $name on $layer, above $signal_layer"
            }
            set edges [pin_edge $box]
            if {$wanted ne "" && $wanted ni $edges} {
                fail "pin $name on the [join $edges /] edge, planned $wanted"
            }
            lappend pin_boxes $name $edges [um [$box xMin]] [um [$box xMax]]
        }
    }
    incr pin_count
}
puts "  pins checked: $pin_count"

# ----------------------------------------------------------------
# Supply and signal layers
# ----------------------------------------------------------------
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne $signal_layer} {
    fail "flow routes signals up to $::env(MAX_ROUTING_LAYER), planned $signal_layer"
}
set decoder [odb::dbWireDecoder]
set supply_shapes 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $grid_layers} {
                    fail "supply shape of [$net getName] on $layer"
                }
                incr supply_shapes
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [layer_rank [$layer getName]] > [layer_rank $signal_layer]} {
                fail "signal [$net getName] routed on [$layer getName]"
                break
            }
        }
    }
}
puts "  supply shapes checked: $supply_shapes"

# ----------------------------------------------------------------
# Channel partition: table macro stack
# ----------------------------------------------------------------
if {$design eq "dec_channel"} {
    set column 40.0
    array unset table
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" &&
            [regexp -nocase {branch\D{0,3}(\d+)} [$inst getName] -> branch]} {
            set table($branch) $inst
        }
    }
    set previous_top -1
    foreach {branch orient} {0 MX 1 R0 2 MX 3 R0} {
        if {![info exists table($branch)]} {
            fail "no table macro of branch $branch"
            continue
        }
        set inst $table($branch)
        set box  [$inst getBBox]
        puts [format "  M%d %-32s %s x %.2f..%.2f y %.2f..%.2f" $branch [$inst getName] \
            [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        if {[$inst getOrient] ne $orient} {
            fail "M$branch is [$inst getOrient], planned $orient"
        }
        if {[$box yMin] < $previous_top} {
            fail "M$branch is not north of M[expr {$branch - 1}]"
        }
        set previous_top [$box yMax]
        set west [expr {[um [$box xMin]] - [um [$core xMin]]}]
        set east [expr {[um [$core xMax]] - [um [$box xMax]]}]
        if {$west < $column || $east < $column} {
            fail [format "M%d leaves side columns of %.2f and %.2f um, planned %.0f" $branch $west $east $column]
        }
    }

    # Pins stand over the side columns, clear of the macros
    if {[info exists table(0)]} {
        set macro_low  [um [[$table(0) getBBox] xMin]]
        set macro_high [um [[$table(0) getBBox] xMax]]
        foreach {name edges low high} $pin_boxes {
            if {$high > $macro_low && $low < $macro_high} {
                fail "pin $name stands over the macros"
            }
        }
    }
    puts "  keep-out: none at the partition"
}

# ----------------------------------------------------------------
# Top: partitions and keep-out
# ----------------------------------------------------------------
if {$design eq "linnet_dec"} {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set keep_low_x  [expr {[um [$die xMin]] + 0.75 * $width}]
    set keep_low_y  [expr {[um [$die yMin]] + 0.80 * $height}]
    set keep_high_x [um [$die xMax]]
    set keep_high_y [um [$die yMax]]
    set keep [list [expr {round($keep_low_x * $dbu)}] [expr {round($keep_low_y * $dbu)}] \
        [expr {round($keep_high_x * $dbu)}] [expr {round($keep_high_y * $dbu)}]]
    puts [format "  keep-out x %.2f..%.2f y %.2f..%.2f" $keep_low_x $keep_high_x $keep_low_y $keep_high_y]

    # Partitions by channel index
    array unset channel
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dec_channel" &&
            [regexp {chan(\d+)} [$inst getName] -> index]} {
            set channel($index) $inst
        }
    }
    set previous_east ""
    foreach index {0 1 2 3} {
        if {![info exists channel($index)]} {
            fail "no partition u_chan$index"
            continue
        }
        set box [[set channel($index)] getBBox]
        puts [format "  u_chan%d x %.2f..%.2f y %.2f..%.2f" $index [um [$box xMin]] [um [$box xMax]] \
            [um [$box yMin]] [um [$box yMax]]]
        set south_gap [expr {[um [$box yMin]] - [um [$die yMin]]}]
        if {abs($south_gap - 40.0) > 1.0} {
            fail [format "u_chan%d stands %.2f um from the south edge, planned 40" $index $south_gap]
        }
        if {$previous_east ne ""} {
            set gap [expr {[um [$box xMin]] - $previous_east}]
            if {$gap < 0 || $gap > 30.0} {
                fail [format "channel of %.2f um west of u_chan%d, planned at most 30" $gap $index]
            }
        }
        set previous_east [um [$box xMax]]
        if {[um [$box yMax]] > $keep_low_y - 60.0 && [um [$box xMax]] > $keep_low_x} {
            fail [format "u_chan%d ends %.2f um below the keep-out, planned at least 60" $index \
                [expr {$keep_low_y - [um [$box yMax]]}]]
        }
    }

    # Nothing below TopMetal2 inside the keep-out
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$keep]} {
            fail "instance [$inst getName] inside the keep-out"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$keep]} {
            fail "row [$row getName] inside the keep-out"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set low_layer [[$via getBottomLayer] getName]
                } else {
                    set low_layer [[$box getTechLayer] getName]
                }
                if {$low_layer ne "TopMetal2" && [overlaps $box {*}$keep]} {
                    fail "supply shape of [$net getName] on $low_layer inside the keep-out"
                    break
                }
            }
        }
        if {[$net getWire] ne "NULL"} {
            $decoder begin [$net getWire]
            while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
                if {[catch {$decoder getPoint} point] || [llength $point] < 2} {
                    continue
                }
                lassign $point x y
                if {$x > [lindex $keep 0] && $x < [lindex $keep 2] && $y > [lindex $keep 1] && $y < [lindex $keep 3]} {
                    fail "signal [$net getName] routed inside the keep-out"
                    break
                }
            }
        }
    }

    # North pins in the west three quarters
    foreach {name edges low high} $pin_boxes {
        if {"north" in $edges && $high > $keep_low_x} {
            fail "north pin $name east of the west three quarters"
        }
    }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {$failures} {
    puts "check-floorplan: $design FAILED ($failures)"
    exit 1
}
puts "check-floorplan: $design passed"
