# ----------------------------------------------------------------
# table_nets.tcl  Write data and masks split by band
# ----------------------------------------------------------------

# The 16 write data and 4 field mask nets reach the DIN and BM pins of all
# four macros. Each gets a buffer in band L1 for the pins of M0 and M1 in
# each half of the macros' width (two for a data net, one for a mask net,
# whose field lies in one half), so it crosses the M1 and M2 span once, in
# a side column, before fanning out there. The hold delay that the macros
# need is added ahead of these fan-outs when the tree is built.
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster sg13g2_buf_4]

array unset band
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" &&
        [regexp -nocase {branch\D{0,3}(\d+)} [$inst getName] -> branch]} {
        set band($inst) [expr {$branch < 2 ? "L1" : "L2"}]
    }
}
foreach inst [array names band] {
    if {[regexp -nocase {branch\D{0,3}0} [$inst getName]]} {
        set l1_low [expr {[[$inst getBBox] yMax] / $dbu}]
    }
    if {[regexp -nocase {branch\D{0,3}1} [$inst getName]]} {
        set l1_high [expr {[[$inst getBBox] yMin] / $dbu}]
    }
}

set split 0
set nets  0
foreach net [$block getNets] {
    set south {}
    set north 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists band($inst)] || ![regexp {^A_(DIN|BM)\[} [[$iterm getMTerm] getName]]} {
            continue
        }
        if {$band($inst) eq "L1"} {
            lappend south $iterm
        } else {
            incr north
        }
    }
    if {[llength $south] == 0 || $north == 0} {
        continue
    }

    # One buffer for each half of the macros' width. With one buffer for
    # all the pins, 610 um apart, repair split off the far fields on a
    # buf_1, and in run 25 one such buf_1 reached four DIN pins at 0.96 ns
    # of slew against the sign-off limit of 0.595 ns.
    array unset half
    foreach iterm $south {
        set inst [$iterm getInst]
        set box  [$inst getBBox]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set side [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? "west" : "east"}]
        lappend half($side) $iterm
    }
    set y [expr {($l1_low + $l1_high) / 2.0}]
    foreach side [lsort [array names half]] {
        set x 0.0
        foreach iterm $half($side) {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / $dbu}]
        }
        set x [expr {$x / [llength $half($side)]}]

        set buffer [odb::dbInst_create $block $master "table_south_buffer_$split"]
        set branch [odb::dbNet_create $block "table_south_$split"]
        foreach iterm $half($side) {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    incr nets
}
utl::info FLW 914 "Table write nets split at band L1: $nets, with $split buffers"
global_connect
