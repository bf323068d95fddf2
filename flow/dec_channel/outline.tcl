# ----------------------------------------------------------------
# outline.tcl  Partition outline from the synthesized netlist
# ----------------------------------------------------------------

read_db $::env(ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The growth over the netlist is measured. After the clock tree the cells
# came to 1.173 times the netlist as placed, hold cells included, and run
# 10 grew by another 0.5% from there to the routed layout. With the
# planned hold cells counted on top, 1.15 puts the routed layout at 52%.
set utilization  0.52
set growth       1.15
set hold_cells   556
set hold_master  sg13g2_dlygate4sd3_1
set column       $::env(SIDE_COLUMN)
set halo         [lindex $::env(ROW_HALO) 1]
set back_gap     2.0
set die_margin_x 2.4
set die_margin_y 3.78
set l1_minimum   90.0

# The specification's die area goal, from the sign-off limits
set limits [file join $::env(REPO) signoff $::env(DESIGN_NAME).limits.toml]
set channel [open $limits]
set die_goal ""
set in_goal 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[} $line]} {
        set in_goal 0
    }
    if {[regexp {^\s*figure\s*=\s*"die_area_um2"} $line]} {
        set in_goal 1
    }
    if {$in_goal && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> value]} {
        set die_goal $value
    }
}
close $channel
if {$die_goal eq ""} {
    utl::error FLW 951 "No die_area_um2 goal in $limits"
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 950 "No master $name"
    }
    return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------
# Cell area of the netlist that is placed
# ----------------------------------------------------------------
# Buffers from ABC are removed at the floorplan, and every flop becomes its
# mux-D scan twin there.
set cell_area   0.0
set cells       0
set buffer_area 0.0
set buffers     0
set scan_area   0.0
set flops       0
set l1_flops    0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
        continue
    }
    set area [master_area $name]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^sg13g2_buf_\d+$} $name]} {
        set buffer_area [expr {$buffer_area + $area}]
        incr buffers
    }
    if {[regexp {^sg13g2_(dfrbp\w*)$} $name -> flop]} {
        set scan_area [expr {$scan_area + [master_area sg13g2_s$flop] - $area}]
        incr flops
        set instance [$inst getName]
        if {[regexp {^(u_input_capture|u_table_port|g_branch\\?\[[01]\\?\])} $instance]} {
            incr l1_flops 2
        } elseif {[regexp {^g_group} $instance]} {
            incr l1_flops 1
        }
    }
}
set netlist_area [expr {$cell_area - $buffer_area + $scan_area}]
set hold_area    [expr {$hold_cells * [master_area $hold_master]}]
set placed_area  [expr {$growth * $netlist_area + $hold_area}]
set row_target   [expr {$placed_area / $utilization}]
set l1_share     [expr {$l1_flops / 2.0 / $flops}]

# ----------------------------------------------------------------
# Core that gives those rows
# ----------------------------------------------------------------
set macro        [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro getWidth] / $dbu}]
set macro_height [expr {[$macro getHeight] / $dbu}]
set site_width   0.48
set row_height   3.78
set core_width   [expr {ceil(($macro_width + 2 * $column) / $site_width + 2) * $site_width}]

proc cut_rows_in {low high} {
    # rows of the core that a macro and its halo reach, bottom row at 0
    set first [expr {int(floor($low / $::row_height))}]
    set last  [expr {int(ceil($high / $::row_height)) - 1}]
    return [expr {max(0, $last - $first + 1)}]
}

set rows [expr {int(ceil((4 * $macro_height + $back_gap + 2 * $l1_minimum) / $row_height))}]
while 1 {
    set core_height [expr {$rows * $row_height}]
    set free        [expr {$core_height - 4 * $macro_height - $back_gap}]
    set band_l1     [expr {max($l1_minimum, round($l1_share * $free))}]
    set y1          [expr {$macro_height + $band_l1}]
    set cut_m0  [cut_rows_in 0 [expr {$macro_height + $halo}]]
    set cut_m12 [cut_rows_in [expr {$y1 - $halo}] [expr {$y1 + 2 * $macro_height + $back_gap + $halo}]]
    set cut_m3  [cut_rows_in [expr {$core_height - $macro_height - $halo}] $core_height]
    # the side columns beside M1 and M2 hold no rows
    set row_area [expr {$rows * $row_height * $core_width -
                        ($cut_m0 + $cut_m3) * $row_height * ($macro_width + 2 * $halo) -
                        $cut_m12 * $row_height * $core_width}]
    set die_area [expr {($core_width + 2 * $die_margin_x) * ($core_height + 2 * $die_margin_y)}]
    if {$row_area >= $row_target} {
        break
    }
    # The die never grows past the specification's goal. The rows then run
    # fuller than 52%, which the floorplan check reports on the layout.
    set next_area [expr {($core_width + 2 * $die_margin_x) * ($core_height + $row_height + 2 * $die_margin_y)}]
    if {$next_area > $die_goal} {
        utl::warn FLW 952 [format "Rows of %.0f um2 need a die over the goal of %.0f um2; held at %.0f um2" \
            $row_target $die_goal $die_area]
        break
    }
    incr rows
}
if {$die_area > $die_goal} {
    utl::error FLW 953 [format "Smallest outline %.0f um2 exceeds the die area goal of %.0f um2" $die_area $die_goal]
}
set die_width  [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

# ----------------------------------------------------------------
# Results
# ----------------------------------------------------------------
set lines [list \
    [format "Synthesized cells          %6d  %10.0f um2" $cells $cell_area] \
    [format "  less ABC buffers         %6d  %10.0f um2" $buffers $buffer_area] \
    [format "  plus scan flops          %6d  %10.0f um2" $flops $scan_area] \
    [format "Netlist as placed                  %10.0f um2" $netlist_area] \
    [format "x %.3f plus %d hold cells         %10.0f um2" $growth $hold_cells $placed_area] \
    [format "Rows needed at %.0f%%               %10.0f um2" [expr {100 * $utilization}] $row_target] \
    [format "Core %.2f x %.2f um, rows %.0f um2, band L1 %.0f um (%.0f%% of flops)" \
        $core_width $core_height $row_area $band_l1 [expr {100 * $l1_share}]] \
    [format "Die  %.2f x %.2f um, %.0f um2 (goal at most %.0f um2)" $die_width $die_height $die_area $die_goal] \
    [format "Rows expected at %.1f%%" [expr {100.0 * $placed_area / $row_area}]]]
puts [join $lines "\n"]

set channel [open $::env(OUTLINE) w]
puts $channel "# Generated by flow/dec_channel/outline.tcl from [file tail $::env(ODB)]"
foreach line $lines {
    puts $channel "# $line"
}
puts $channel [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
puts $channel [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_width $die_height]
puts $channel [format "export BAND_L1   = %.2f" $band_l1]
close $channel
