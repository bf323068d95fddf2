# ----------------------------------------------------------------
# span_repeaters.tcl  Repeaters for nets across the M1 and M2 span
# ----------------------------------------------------------------

# A net between the bands is routed through a side column, about 250 um
# of span plus the way along the far band, while the estimates ahead of
# routing take the straight line over the macros. Each such net gets a
# repeater in its own band at the mouth of a column, which drives the
# loads beyond the span. The repeater's net then runs as long in the
# estimates as on the layout, so repair sizes and buffers it for the real
# length, and the driver's own net stays inside its band.
# Repair splits and joins nets after this, so the step runs again after
# placement repair, after the clock tree and in each routed ECO round,
# where it adds a repeater only to a net that has lost its own.
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_4]
# A macro input allows 0.595 ns of slew at the slow corner, against 2.5 ns
# at a cell. Run 29's repeater on M1's A_WEN, a buf_4 at the column's far
# end from the pin, drove about 0.26 pF through the column and along band
# L1 at 0.67 to 0.81 ns, and repair neither sized it nor could put a buffer
# in the column, which holds no rows. As a buf_8 in run 30 it still gave
# 0.67 ns at the pin, from the wire's own resistance over some 650 um. A
# net with a macro pin among its far loads therefore gets a second
# repeater at the column's other mouth, which drives those loads from the
# macro's own band, and both are buf_8.
set macro_master [[ord::get_db] findMaster sg13g2_buf_8]

array unset span_table
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" &&
        [regexp -nocase {branch\D{0,3}(\d+)} [$inst getName] -> branch]} {
        set span_table($branch) [$inst getBBox]
    }
}
if {[lsort [array names span_table]] ne {0 1 2 3}} {
    utl::error FLW 960 "Span repeaters need the table macros of branches 0 to 3"
}
set span_low    [$span_table(1) yMin]
set span_high   [$span_table(2) yMax]
set west_column [expr {([$core xMin] + [$span_table(1) xMin]) / 2}]
set east_column [expr {([$span_table(1) xMax] + [$core xMax]) / 2}]
set halo        [expr {round([lindex $::env(ROW_HALO) 1] * $dbu)}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set mouth_depth [expr {round(80.0 * $dbu)}]

proc span_side {y low high} {
    if {$y < $low} {
        return south
    }
    if {$y > $high} {
        return north
    }
    return inside
}

# Nets with pins on both sides of the span
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            # a macro pin belongs to the band that its pin edge faces
            lassign [$iterm getAvgXY] found x y
            set y [expr {$y < ($span_low + $span_high) / 2 ? $span_low - 1 : $span_high + 1}]
        } else {
            lassign [$inst getLocation] x y
        }
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                set driver "tie"
                break
            }
            set driver [list $iterm $x $y]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $bterm $x $y]
        } else {
            lappend loads [list $bterm $x $y]
        }
    }
    if {$driver in {"" tie} || [llength $loads] == 0} {
        continue
    }
    set near [span_side [lindex $driver 2] $span_low $span_high]
    if {$near eq "inside"} {
        continue
    }
    # An earlier repeater, or any driver at a column mouth, needs none.
    # Legalization moves repeaters up to a few rows and sites from the
    # mouth, so the mouth reaches 80 um into the band and towards the
    # middle.
    lassign $driver term driver_x driver_y
    if {[string match "*dbITerm*" $term] && [string match span_repeater_* [[$term getInst] getName]]} {
        continue
    }
    if {($driver_x < [$span_table(1) xMin] + $mouth_depth || $driver_x > [$span_table(1) xMax] - $mouth_depth) &&
        $driver_y > $span_low - $mouth_depth && $driver_y < $span_high + $mouth_depth} {
        continue
    }
    set far {}
    foreach load $loads {
        set side [span_side [lindex $load 2] $span_low $span_high]
        if {$side ne $near && $side ne "inside"} {
            lappend far $load
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    lappend crossing [list $net $driver $far]
}

# Column of each net
# A net takes the column that adds the least way along the bands, and a
# column that already holds half of the nets passes the rest to the other.
set limit [expr {int(ceil(0.5 * [llength $crossing]))}]
array unset column_nets
set column_nets(west) 0
set column_nets(east) 0
set ranked {}
foreach entry $crossing {
    lassign $entry net driver far
    set far_x 0.0
    foreach load $far {
        set far_x [expr {$far_x + [lindex $load 1]}]
    }
    set far_x [expr {$far_x / [llength $far]}]
    set driver_x [lindex $driver 1]
    set west [expr {abs($driver_x - $west_column) + abs($far_x - $west_column)}]
    set east [expr {abs($driver_x - $east_column) + abs($far_x - $east_column)}]
    lappend ranked [list [expr {abs($west - $east)}] [expr {$west <= $east ? "west" : "east"}] $entry]
}
set assigned {}
foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item difference column entry
    if {$column_nets($column) >= $limit} {
        set column [expr {$column eq "west" ? "east" : "west"}]
    }
    incr column_nets($column)
    lappend assigned [list $column $entry]
}

# Repeaters at the column mouths
# Each mouth takes four repeaters a row, from the row next to the span
# outwards, and legalization settles them.
# Hook scripts run inside a procedure, so these procedures take what they
# need as arguments and share their counters in the global namespace.
array unset ::span_mouth_count
proc mouth_place {repeater column side macro core halo row_height span_low span_high} {
    set mouth "$column$side"
    if {![info exists ::span_mouth_count($mouth)]} {
        set ::span_mouth_count($mouth) 0
    }
    set slot $::span_mouth_count($mouth)
    incr ::span_mouth_count($mouth)
    if {$column eq "west"} {
        set x_low  [$core xMin]
        set x_high [expr {[$macro xMin] - $halo}]
    } else {
        set x_low  [expr {[$macro xMax] + $halo}]
        set x_high [$core xMax]
    }
    set x [expr {$x_low + ($slot % 4) * ($x_high - $x_low) / 4}]
    set row [expr {$slot / 4}]
    if {$side eq "south"} {
        set y [expr {$span_low - $halo - ($row + 1) * $row_height}]
    } else {
        set y [expr {$span_high + $halo + $row * $row_height}]
    }
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
}
proc new_repeater {block master} {
    while {[$block findInst "span_repeater_$::span_index"] ne "NULL" ||
           [$block findNet "span_net_$::span_index"] ne "NULL"} {
        incr ::span_index
    }
    set repeater [odb::dbInst_create $block $master "span_repeater_$::span_index"]
    set net      [odb::dbNet_create $block "span_net_$::span_index"]
    incr ::span_index
    return [list $repeater $net]
}
set ::span_index 0
set far_repeaters 0
foreach item $assigned {
    lassign $item column entry
    lassign $entry net driver far
    set macro_load 0
    foreach load $far {
        set term [lindex $load 0]
        if {[string match "*dbITerm*" $term] && [[[$term getInst] getMaster] isBlock]} {
            set macro_load 1
        }
    }
    set repeater_master [expr {$macro_load ? $macro_master : $master}]
    lassign [new_repeater $block $repeater_master] repeater branch
    foreach load $far {
        set term [lindex $load 0]
        $term disconnect
        $term connect $branch
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $branch
    set near [span_side [lindex $driver 2] $span_low $span_high]
    mouth_place $repeater $column $near $span_table(1) $core $halo $row_height $span_low $span_high

    if {$macro_load} {
        lassign [new_repeater $block $macro_master] second leg
        foreach load $far {
            set term [lindex $load 0]
            $term disconnect
            $term connect $leg
        }
        [$second findITerm A] connect $branch
        [$second findITerm X] connect $leg
        mouth_place $second $column [expr {$near eq "south" ? "north" : "south"}] \
            $span_table(1) $core $halo $row_height $span_low $span_high
        incr far_repeaters
    }
}
utl::info FLW 961 "Span repeaters: $column_nets(west) in the west column, $column_nets(east) in the east column, $far_repeaters at the far mouth for macro pins"
global_connect
