# ----------------------------------------------------------------
# pins.tcl  Top pins by interface
# ----------------------------------------------------------------

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::die [$block getDieArea]
set dbu   $::dbu
set die   $::die

proc place_top_pin {name x edge} {
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {$edge eq "south" ? [$::die yMin] / $::dbu : [$::die yMax] / $::dbu}]
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.8} \
        -force_to_die_boundary
}

# Partitions by channel index, where the partition pins will be
array unset channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dec_channel" && [regexp {chan(\d+)} [$inst getName] -> index]} {
        set channel($index) $inst
    }
}
set ::partition_master [$channel(0) getMaster]
set ::partition_pitch  [expr {[$::partition_master getWidth] / $dbu + $::env(CHANNEL_GAP)}]
set ::partition_x0     [expr {[$die xMin] / $dbu + $::env(PARTITION_MARGIN)}]
set partition_pitch    $::partition_pitch
set partition_x0       $::partition_x0

proc partition_pin_x {index port} {
    set mterm [$::partition_master findMTerm $port]
    if {$mterm eq "NULL"} {
        utl::error FLW 940 "dec_channel has no pin $port"
    }
    set box [$mterm getBBox]
    return [expr {$::partition_x0 + $index * $::partition_pitch + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

set placed {}

# Modulator buses and scan chains, under each partition's own pins
foreach index {0 1 2 3} {
    for {set bit 0} {$bit < 12} {incr bit} {
        place_top_pin "mod${index}_data\[$bit\]" [partition_pin_x $index "mod_data\[$bit\]"] south
        lappend placed "mod${index}_data\[$bit\]"
    }
    foreach local {0 1} {
        set chain [expr {2 * $index + $local}]
        place_top_pin "scan_in\[$chain\]"  [partition_pin_x $index "scan_in\[$local\]"]  south
        place_top_pin "scan_out\[$chain\]" [partition_pin_x $index "scan_out\[$local\]"] south
        lappend placed "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}

# Clock, reset and test controls in the channel between u_chan1 and u_chan2
# The top's own logic and all four partitions are reached from there.
proc place_pin_row {names centre} {
    set x [expr {$centre - ([llength $names] - 1) / 2.0 * 2.4}]
    foreach name $names {
        place_top_pin $name $x south
        set x [expr {$x + 2.4}]
    }
}

set controls {scan_in[8] scan_out[8] scan_en rst_dsp_n clk_dsp scan_mode scan_in[9] scan_out[9]}
set centre [expr {$partition_x0 + 2 * $partition_pitch - $::env(CHANNEL_GAP) / 2.0}]
place_pin_row $controls $centre
lappend placed {*}$controls

# Memory test port in the channel between u_chan2 and u_chan3, so that its
# registers stay clear of the clk_dsp root and its delay buffers
set memory_test {}
foreach pattern {bist_en bist_wen bist_ren bist_clear bist_addr* bist_data* bist_fail*} {
    lappend memory_test {*}[lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]]
}
set centre [expr {$partition_x0 + 3 * $partition_pitch - $::env(CHANNEL_GAP) / 2.0}]
place_pin_row $memory_test $centre
lappend placed {*}$memory_test

# Fabric streams in the west three quarters of the north edge
set north {}
foreach pattern {fab_in_data* fab_in_valid fab_in_ready rst_fab_n clk_fab
                 fab_out_ready fab_out_valid fab_out_reply fab_out_data*} {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]]
    lappend north {*}$matched
}
set low  [expr {[$die xMin] / $dbu + 100.0}]
set high [expr {[$die xMin] / $dbu + 0.75 * [$die dx] / $dbu - 100.0}]
set step [expr {($high - $low) / ([llength $north] - 1)}]
set x $low
foreach name $north {
    place_top_pin $name $x north
    lappend placed $name
    set x [expr {$x + $step}]
}

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        utl::error FLW 941 "Port [$bterm getName] has no pin group"
    }
}
