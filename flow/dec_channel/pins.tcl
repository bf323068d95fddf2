# ----------------------------------------------------------------
# pins.tcl  Channel partition pins in the side columns
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Pin groups by edge and column
# The macros block Metal1 to Metal4 across the middle, so every pin sits
# above a side column.
set groups {
    south west {clk_dsp mod_data*}
    south east {scan_en scan_mode scan_in* scan_out* bist_en bist_wen bist_ren bist_clear bist_addr* bist_data* bist_fail*}
    north west {rst_n dec_phase chan_en chan_mute tbl_wr tbl_rd tbl_branch* tbl_field* tbl_addr* tbl_wdata*}
    north east {smp_data* smp_valid sat_event tbl_rdata* tbl_rvalid}
}

proc port_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {[llength $matched] == 0} {
            utl::error FLW 920 "No port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

set pitch  0.48
set margin 2.0
set column $::env(SIDE_COLUMN)
set placed {}
foreach {edge side patterns} $groups {
    set names [port_order $patterns]
    if {$side eq "west"} {
        set low  [expr {[$core xMin] / double($dbu) + $margin}]
        set high [expr {[$core xMin] / double($dbu) + $column - $margin}]
    } else {
        set low  [expr {[$core xMax] / double($dbu) - $column + $margin}]
        set high [expr {[$core xMax] / double($dbu) - $margin}]
    }
    set step [expr {floor(($high - $low) / [llength $names] / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        utl::error FLW 921 "[llength $names] pins do not fit the $edge $side column"
    }
    set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
    set x [expr {ceil($low / $pitch) * $pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] \
            -pin_size {0.2 0.8} -force_to_die_boundary
        lappend placed $name
        set x [expr {$x + $step}]
    }
}

# Every port has a place
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        utl::error FLW 922 "Port [$bterm getName] has no pin group"
    }
}
