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
# planned hold cells counted on top, 1.15 put the routed layout at 52%.
# On the netlist of runs 19 to 25 the routed layouts came to 1.1532
# (run 24, 360,026 um2) and 1.1515 (run 25, 359,503 um2) times the netlist
# as placed, the planned hold cells taken off, so the growth was their
# mean, 1.152. The netlist of the decoded readback select (300,797 um2)
# grew by 1.1482 in run 29 and 1.1458 in run 31, whose clean layout read
# 50.9% over the core less the macros and halos at 1.152; the growth is now
# the mean of those two runs, 1.147, which puts the core one row shorter.
#
# Utilization is cell area over the core less the macros and their halos,
# as the architecture defines it. That area also holds the stretches of
# the side columns beside M1 and M2, which carry no rows, so the figure
# over the rows reads about 1.7 points higher. Runs up to 24 sized the core
# on the rows instead and read 52.1% over the rows, 50.4% over the core
# less the macros and halos.
set utilization  0.52
set tolerance    0.01
set growth       1.147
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
set l1_share     [expr {$l1_flops / 2.0 / $flops}]

# ----------------------------------------------------------------
# Core that gives that utilization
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

# Both readings of one core: rows area, core less the macros and halos,
# band L1 and die area
proc outline_areas {rows core_width} {
    global row_height macro_height macro_width back_gap l1_minimum l1_share halo \
        die_margin_x die_margin_y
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
    # core less the macros and their halos: M0 and M3 stand on the core's
    # south and north edges, M1 and M2 back to back, all centred
    set halo_area [expr {($macro_width + 2 * $halo) *
                         (2 * ($macro_height + $halo) + 2 * $macro_height + $back_gap + 2 * $halo)}]
    set free_area [expr {$core_width * $core_height - $halo_area}]
    set die_area  [expr {($core_width + 2 * $die_margin_x) * ($core_height + 2 * $die_margin_y)}]
    return [list $row_area $free_area $band_l1 $die_area]
}

# Both readings must fall within the target's tolerance, and they differ
# by about 1.7 points, so they hold together only in a window of about 0.3
# points, about one row of the core. The core whose nearer reading lies
# farthest inside the tolerance is taken. The core keeps its width: the
# top's die follows the partition's width and stands within 100 um2 of its
# goal.
set low       [expr {$utilization - $tolerance}]
set high      [expr {$utilization + $tolerance}]
set best      ""
set min_rows  [expr {int(ceil((4 * $macro_height + $back_gap + 2 * $l1_minimum) / $row_height))}]
set max_rows  [expr {int(floor(($die_goal / ($core_width + 2 * $die_margin_x) - 2 * $die_margin_y) / $row_height))}]
for {set rows $min_rows} {$rows <= $max_rows} {incr rows} {
    lassign [outline_areas $rows $core_width] row_area free_area band die_area
    set over_rows [expr {$placed_area / $row_area}]
    set over_free [expr {$placed_area / $free_area}]
    set margin [expr {min($over_rows - $low, $high - $over_rows, $over_free - $low, $high - $over_free)}]
    if {$best eq "" || $margin > $best_margin} {
        set best        $rows
        set best_margin $margin
    }
}
if {$best eq ""} {
    utl::error FLW 953 [format "Smallest outline exceeds the die area goal of %.0f um2" $die_goal]
}
set rows        $best
set core_height [expr {$rows * $row_height}]
lassign [outline_areas $rows $core_width] row_area free_area band_l1 die_area
if {$best_margin < 0} {
    # The layout then runs outside the tolerance, which the floorplan check
    # reports.
    utl::warn FLW 952 [format "No outline within the die area goal of %.0f um2 holds both readings within %.0f%% to %.0f%%" \
        $die_goal [expr {100 * $low}] [expr {100 * $high}]]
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
    [format "Core %.2f x %.2f um, rows %.0f um2, band L1 %.0f um (%.0f%% of flops)" \
        $core_width $core_height $row_area $band_l1 [expr {100 * $l1_share}]] \
    [format "Die  %.2f x %.2f um, %.0f um2 (goal at most %.0f um2)" $die_width $die_height $die_area $die_goal] \
    [format "Core less macros and halos %.0f um2" $free_area] \
    [format "Expected %.1f%% over the core less macros and halos, %.1f%% over the rows (held to %.0f%% to %.0f%%)" \
        [expr {100.0 * $placed_area / $free_area}] [expr {100.0 * $placed_area / $row_area}] \
        [expr {100 * $low}] [expr {100 * $high}]] \
    [format "Nearer reading %.2f points inside" [expr {100 * $best_margin}]]]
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
