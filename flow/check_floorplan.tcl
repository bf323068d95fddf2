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
            clk_dsp south mod_data* south scan_* south bist_* south
            * north
        }
    }
    linnet_dec {
        set signal_layer TopMetal1
        set grid_layers  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
        set pin_edges {
            mod*_data* south clk_dsp south rst_dsp_n south scan_* south bist_* south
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
# Standard-cell area without fill, read two ways: over the rows, which
# cover the core less the macros, their halos, any keep-out and the
# partition's side-column stretches beside M1 and M2 (the specification's
# definition), and over the core less the macros and their halos (ROW_HALO)
# alone, as the architecture defines it. The partition is held to the
# target on both. A placement is held only from above, since the clock tree
# and repair still add cells. A routed layout is held both ways, with its
# placement (PLACED_ODB) reported beside it.

# Area of the union of boxes {x_low y_low x_high y_high}, in um2
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Core less the macros and their halos, each clipped to the core, in um2
proc free_core_area {block halo_x halo_y} {
    set core [$block getCoreArea]
    set cx0 [um [$core xMin]]
    set cy0 [um [$core yMin]]
    set cx1 [um [$core xMax]]
    set cy1 [um [$core yMax]]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {max($cx0, [um [$box xMin]] - $halo_x)}]
        set y0 [expr {max($cy0, [um [$box yMin]] - $halo_y)}]
        set x1 [expr {min($cx1, [um [$box xMax]] + $halo_x)}]
        set y1 [expr {min($cy1, [um [$box yMax]] + $halo_y)}]
        if {$x0 < $x1 && $y0 < $y1} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    return [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $boxes]}]
}

proc utilization {block} {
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
    return [list $cell_area $cells $row_area]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Prints both readings of one database and returns them as a list of
# reading and figure, without a reading that could not be made
proc report_utilization {block state source} {
    lassign [utilization $block] cell_area cells row_area
    set readings {}
    if {$row_area == 0} {
        fail "no rows in $source"
    } else {
        set figure [expr {100.0 * $cell_area / $row_area}]
        puts [format "  utilization %.1f%% %s over the rows (%d cells, %.0f um2 over %.0f um2, %s)" \
            $figure $state $cells $cell_area $row_area $source]
        lappend readings "over the rows" $figure
    }
    if {![info exists ::env(ROW_HALO)] || [llength $::env(ROW_HALO)] != 2} {
        fail "flow setting ROW_HALO is missing, so utilization over the core less the macros and halos cannot be read"
    } else {
        set free_area [free_core_area $block {*}$::env(ROW_HALO)]
        if {$free_area <= 0} {
            fail "no core area outside the macros and their halos in $source"
        } else {
            set figure [expr {100.0 * $cell_area / $free_area}]
            puts [format "  utilization %.1f%% %s over the core less the macros and their halos (%.0f um2 over %.0f um2)" \
                $figure $state $cell_area $free_area]
            lappend readings "over the core less the macros and their halos" $figure
        }
    }
    return $readings
}

set readings [report_utilization $block [expr {$routed ? "routed" : "placed"}] [file tail $::env(ODB)]]
if {$routed} {
    if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
        fail "routed layout without a readable placed database (PLACED_ODB) to report beside it"
    } else {
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $::env(PLACED_ODB)
        report_utilization [[$placed_db getChip] getBlock] placed [file tail $::env(PLACED_ODB)]
    }
}

# The target is the partition's, and the top is reported only.
if {$design eq "dec_channel"} {
    set low  [expr {$target_utilization - $utilization_tolerance}]
    set high [expr {$target_utilization + $utilization_tolerance}]
    if {$routed} {
        puts [format "  target %.0f%%, held to %.0f%% to %.0f%% on both readings" $target_utilization $low $high]
        foreach {reading figure} $readings {
            if {$figure < $low || $figure > $high} {
                fail [format "routed utilization %.1f%% %s outside %.0f%% to %.0f%%" $figure $reading $low $high]
            }
        }
    } else {
        puts [format "  target %.0f%%, failing above %.0f%%" $target_utilization $high]
        foreach {reading figure} $readings {
            if {$figure > $high} {
                fail [format "utilization %.1f%% %s above %.0f%% + %.0f" $figure $reading $target_utilization $utilization_tolerance]
            }
        }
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
        # Each segment between two points of a path, since a wire can
        # cross the keep-out with both its ends outside
        if {[$net getWire] ne "NULL"} {
            $decoder begin [$net getWire]
            set previous {}
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set previous {}
                }
                if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    continue
                }
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous eq {}} {
                    set previous $point
                }
                lassign $previous x_from y_from
                lassign $point x_to y_to
                set previous $point
                if {max($x_from, $x_to) > [lindex $keep 0] && min($x_from, $x_to) < [lindex $keep 2] &&
                        max($y_from, $y_to) > [lindex $keep 1] && min($y_from, $y_to) < [lindex $keep 3]} {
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
# Modulator bus order
# ----------------------------------------------------------------
# The four modulator buses enter the top's south edge in channel order,
# west to east.
if {$design eq "linnet_dec"} {
    set previous_east ""
    foreach index {0 1 2 3} {
        set west ""
        set east ""
        foreach {name edges low high} $pin_boxes {
            if {[string match "mod${index}_data*" $name]} {
                if {$west eq "" || $low < $west} {
                    set west $low
                }
                if {$east eq "" || $high > $east} {
                    set east $high
                }
            }
        }
        if {$west eq ""} {
            fail "no pins of mod${index}_data"
            continue
        }
        if {$previous_east ne "" && $west < $previous_east} {
            fail [format "mod%d_data starts at x %.2f, west of the end of mod%d_data at %.2f" \
                $index $west [expr {$index - 1}] $previous_east]
        }
        set previous_east $east
    }
    puts "  modulator buses checked in channel order"
}

# ----------------------------------------------------------------
# Macro halos and orientation at the top
# ----------------------------------------------------------------
# No row and no standard cell lies within the flow's halo (ROW_HALO)
# around a macro or partition. Cells are held only once they are legalized,
# since global placement and resizing (3_1 to 3_4) still overlap them.
set legalized [expr {![regexp {^3_[1234]_} [file tail $::env(ODB)]]}]
proc grown {box x y} {
    global dbu
    return [list [expr {[$box xMin] - round($x * $dbu)}] [expr {[$box yMin] - round($y * $dbu)}] \
        [expr {[$box xMax] + round($x * $dbu)}] [expr {[$box yMax] + round($y * $dbu)}]]
}

if {![info exists ::env(ROW_HALO)] || [llength $::env(ROW_HALO)] != 2} {
    fail "flow setting ROW_HALO is missing, so the macro halos cannot be held"
} else {
    lassign $::env(ROW_HALO) halo_x halo_y
    set halos {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend halos [$inst getName] [grown [$inst getBBox] $halo_x $halo_y]
        }
    }
    set intruders 0
    foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [$master isFiller]} {
            continue
        }
        foreach {name halo} $halos {
            if {[overlaps [$inst getBBox] {*}$halo]} {
                if {$intruders < 5} {
                    fail "cell [$inst getName] within the halo of $name"
                }
                incr intruders
            }
        }
    }
    if {$intruders > 5} {
        fail "[expr {$intruders - 5}] more cells within macro halos"
    }
    set rows_inside 0
    foreach row [$block getRows] {
        foreach {name halo} $halos {
            if {[overlaps [$row getBBox] {*}$halo]} {
                if {$rows_inside < 5} {
                    fail "row [$row getName] within the halo of $name"
                }
                incr rows_inside
            }
        }
    }
    if {$rows_inside > 5} {
        fail "[expr {$rows_inside - 5}] more rows within macro halos"
    }
    puts [format "  halos of %.1f x %.1f um around %d macros checked%s" $halo_x $halo_y [expr {[llength $halos] / 2}] \
        [expr {$legalized ? "" : ", rows only before legalization"}]]
}

if {$design eq "linnet_dec"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dec_channel" && [$inst getOrient] ne "R0"} {
            fail "[$inst getName] is [$inst getOrient], planned R0 with its modulator pins south"
        }
    }
}

# ----------------------------------------------------------------
# Top keep-out in the flow's settings
# ----------------------------------------------------------------
# Later stages hold the keep-out only through the flow's KEEP_OUT, a hard
# placement blockage and an obstruction on every layer below TopMetal2.
if {$design eq "linnet_dec"} {
    set planned [lmap value $keep {expr {$value / $dbu}}]
    if {![info exists ::env(KEEP_OUT)] || [llength $::env(KEEP_OUT)] != 4} {
        fail "flow setting KEEP_OUT is missing"
    } else {
        foreach value $::env(KEEP_OUT) plan $planned {
            if {abs($value - $plan) > 1.0} {
                fail "flow setting KEEP_OUT is {$::env(KEEP_OUT)}, planned {[lmap value $planned {format %.2f $value}]}"
                break
            }
        }
    }
    proc covers {box x_low y_low x_high y_high} {
        return [expr {[$box xMin] <= $x_low && [$box yMin] <= $y_low &&
                      [$box xMax] >= $x_high && [$box yMax] >= $y_high}]
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keep]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "no hard placement blockage covers the keep-out"
    }
    foreach layer [lrange $layer_order 0 end-1] {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [covers $box {*}$keep]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "no $layer obstruction covers the keep-out"
        }
    }
    puts "  keep-out blockage and obstructions checked"
}

# ----------------------------------------------------------------
# Supply pin layers
# ----------------------------------------------------------------
# The partition's supply pins are its TopMetal1 straps, and the top's are
# on TopMetal2.
set supply_pin_layer [dict get {dec_channel TopMetal1 linnet_dec TopMetal2} $design]
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_pin_layer} {
                fail "supply pin [$bterm getName] on $layer, planned $supply_pin_layer"
            }
            incr supply_pins
        }
    }
}
if {$supply_pins == 0} {
    fail "no supply pins"
}
puts "  supply pin shapes checked on $supply_pin_layer: $supply_pins"

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
# Chains by level: scan input, scan output and clock of each chain that the
# level stitches itself, and each partition chain that the top passes on.
switch $design {
    dec_channel {
        set own_chains {
            scan_in[0] scan_out[0] clk_dsp
            scan_in[1] scan_out[1] clk_dsp
        }
        set passed_chains {}
    }
    linnet_dec {
        set own_chains {
            scan_in[8] scan_out[8] clk_dsp
            scan_in[9] scan_out[9] clk_fab
        }
        set passed_chains {}
        foreach index {0 1 2 3} {
            foreach part {0 1} {
                set port [expr {2 * $index + $part}]
                lappend passed_chains "scan_in\[$port\]" "scan_out\[$port\]" u_chan$index $part
            }
        }
    }
}
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] && $::env(SCAN_NOT_LAST) ne "" ?
    $::env(SCAN_NOT_LAST) : "*stage_q* *rst_sync.settled*"}]

# Flow setting: the chains that the stitcher builds
if {![info exists ::env(SCAN_CHAINS)] || [string trim $::env(SCAN_CHAINS)] eq ""} {
    fail "flow setting SCAN_CHAINS is missing or empty"
} else {
    set flow_chains [lsort [lmap {scan_in scan_out clock} $::env(SCAN_CHAINS) {list $scan_in $scan_out $clock}]]
    set plan_chains [lsort [lmap {scan_in scan_out clock} $own_chains {list $scan_in $scan_out $clock}]]
    if {$flow_chains ne $plan_chains} {
        fail "flow setting SCAN_CHAINS is {$::env(SCAN_CHAINS)}, planned {[join $own_chains]}"
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# A cell with one signal input, one signal output and no clock, such as a
# buffer, inverter or delay cell, passes a chain on unchanged.
proc passes_on {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master findMTerm CLK] ne "NULL"} {
        return ""
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { lappend inputs $mterm }
            OUTPUT { lappend outputs $mterm }
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return ""
    }
    return [$inst findITerm [[lindex $outputs 0] getName]]
}

proc is_latch {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] eq "NULL" &&
                  ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Chain sinks on a net, through cells that pass a chain on: scan data
# inputs, lockup latch inputs, partition scan inputs and output ports
proc chain_sinks {net} {
    set sinks {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend sinks port [$bterm getName]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst] && $pin eq "SCD"} {
                    lappend sinks flop $inst
                } elseif {[is_latch $inst] && $pin eq "D"} {
                    lappend sinks latch $inst
                } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
                    lappend sinks partition "[$inst getName]/$pin"
                } else {
                    set output [passes_on $inst]
                    if {$output ne "" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# Input port behind a net, back through cells that pass it on
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [passes_on $driver] eq ""} {
            return ""
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Clock port behind a flop's clock pin, back through buffers and gates,
# kept by net since every flop of a branch asks the same
array unset clock_of_net
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [net_clock_port [$iterm getNet] 0]
}

proc net_clock_port {net depth} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq "" && $depth < 40} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver ne ""} {
            set iterm [$driver findITerm CLK]
            if {$iterm eq "NULL"} {
                set iterm [$driver findITerm A]
            }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set port [net_clock_port [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

array unset on_chain
array unset chain_lengths
array unset enable_of_net
foreach {scan_in scan_out clock} $own_chains {
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $scan_in: no port"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set latches 0
    set ended 0
    set previous_clock $clock
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 2} {
            set found [lmap {kind name} $sinks {plain [expr {$kind eq "port" ? $name : ($kind eq "partition" ? $name : [$name getName])}]}]
            if {[llength $sinks]} {
                fail [format "chain %s forks after %d flops (%s)" $scan_in [llength $flops] [join [lrange $found 0 3] {, }]]
            } else {
                fail [format "chain %s breaks after %d flops" $scan_in [llength $flops]]
            }
            break
        }
        lassign $sinks kind sink
        if {$kind eq "port"} {
            if {$sink ne $scan_out} {
                fail "chain $scan_in ends at $sink, planned $scan_out"
            }
            set ended 1
            break
        }
        if {$kind eq "partition"} {
            fail "chain $scan_in runs into $sink"
            break
        }
        if {[info exists on_chain($sink)]} {
            fail "chain $scan_in reaches [plain [$sink getName]] a second time"
            break
        }
        set on_chain($sink) $scan_in
        if {$kind eq "latch"} {
            incr latches
            set previous_clock ""
        } else {
            lappend flops $sink
            set flop_clock [clock_port $sink]
            if {$flop_clock ne $clock} {
                fail "chain $scan_in on $clock holds [plain [$sink getName]] on [expr {$flop_clock eq "" ? "no clock port" : $flop_clock}]"
            } elseif {$previous_clock ne "" && $previous_clock ne $flop_clock} {
                fail "chain $scan_in changes clock at [plain [$sink getName]] without a lockup latch"
            }
            set previous_clock $flop_clock
            set enable [[$sink findITerm SCE] getNet]
            if {$enable eq "NULL"} {
                set enable_port ""
            } elseif {[info exists enable_of_net($enable)]} {
                set enable_port $enable_of_net($enable)
            } else {
                set enable_port [source_port $enable]
                set enable_of_net($enable) $enable_port
            }
            if {$enable_port ne "scan_en"} {
                fail "scan enable of [plain [$sink getName]] does not come from scan_en"
            }
        }
        set net [[$sink findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $scan_in breaks at the open output of [plain [$sink getName]]"
            break
        }
    }
    if {$ended && [llength $flops]} {
        set last [plain [[lindex $flops end] getName]]
        foreach pattern $not_last {
            if {[string match $pattern $last]} {
                fail "chain $scan_in ends on $last, a synchronizer stage ($pattern)"
            }
        }
    }
    lappend chain_lengths($clock) [llength $flops]
    puts [format "  chain %-11s to %-12s on %-7s %5d flops, %d lockup latches%s" $scan_in $scan_out $clock \
        [llength $flops] $latches [expr {$ended ? "" : ", open"}]]
}

# Chains of one clock are cut equal
foreach clock [array names chain_lengths] {
    set lengths $chain_lengths($clock)
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    foreach length $lengths {
        if {abs($length - $mean) > 0.05 * $mean + 1} {
            fail "chains on $clock are unequal ([join $lengths {, }] flops)"
            break
        }
    }
}

# Full scan: every flop is a scan flop on a chain
set off_chain {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master findMTerm CLK] eq "NULL" || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
    }
    if {![is_scan_flop $inst]} {
        lappend plain_flops [plain [$inst getName]]
    } elseif {![info exists on_chain($inst)]} {
        lappend off_chain [plain [$inst getName]]
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops are not scan flops, first [lindex $plain_flops 0]"
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops are on no chain, first [lindex $off_chain 0]"
}

# Partition chains passed through the top
foreach {scan_in scan_out partition part} $passed_chains {
    set inst [$block findInst $partition]
    set bterm [$block findBTerm $scan_in]
    if {$inst eq "NULL" || $bterm eq "NULL"} {
        fail "no $partition or no port $scan_in"
        continue
    }
    set sinks [chain_sinks [$bterm getNet]]
    if {$sinks ne [list partition "$partition/scan_in\[$part\]"]} {
        fail "$scan_in reaches [expr {[llength $sinks] ? [join [lmap {kind name} $sinks {plain [expr {$kind eq "flop" || $kind eq "latch" ? [$name getName] : $name}]}] {, }] : "nothing"}], planned $partition/scan_in\[$part\] alone"
    }
    set output [$inst findITerm "scan_out\[$part\]"]
    set sinks [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [chain_sinks [$output getNet]]}]
    if {$sinks ne [list port $scan_out]} {
        fail "$partition/scan_out\[$part\] does not reach $scan_out alone"
    }
}
if {[llength $passed_chains]} {
    puts "  partition chains passed through: [expr {[llength $passed_chains] / 4}]"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {$failures} {
    puts "check-floorplan: $design FAILED ($failures)"
    exit 1
}
puts "check-floorplan: $design passed"
