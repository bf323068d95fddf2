# ----------------------------------------------------------------
# handoff_layout.tcl  Netlists, abstract and pin check of one level
# ----------------------------------------------------------------

read_db $::env(ODB)
set block  [ord::get_db_block]
set design [$block getName]
set output $::env(HANDOFF_DIR)
set dbu    [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------
# Cells without a signal pin (fill, taps, decaps) are left out, as in the
# netlists that the sign-off command compares and extracts against.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/$design.pg.v

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------
set lef $output/$design.lef
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $lef
    source [file join [file dirname [info script]] lef_antenna.tcl]
    add_lef_antenna $lef $block $::env(ANTENNA_LEFS)
}

# Boundary wrapper of the partition, for timing its Liberty view
if {[info exists ::env(WRAPPER)] && $::env(WRAPPER) ne ""} {
    array unset width
    set order {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        if {![info exists width($name)]} {
            lappend order $name
            set width($name) $index
            set direction($name) [string tolower [$bterm getIoType]]
        } elseif {$index > $width($name)} {
            set width($name) $index
        }
    }
    set channel [open $::env(WRAPPER) w]
    puts $channel "module ${design}_boundary ([join $order {, }]);"
    foreach name $order {
        set range [expr {$width($name) >= 0 ? "\[$width($name):0\] " : ""}]
        puts $channel "  $direction($name) $range$name;"
    }
    set connections [lmap name $order {string cat ".$name" "($name)"}]
    puts $channel "  $design u_partition ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# ----------------------------------------------------------------
# Abstract pins against the layout
# ----------------------------------------------------------------
# Every port of the layout must stand in the abstract with its direction,
# use, layer and rectangle, and the abstract must hold no other pin.
set result [open $::env(RESULT) w]
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
set faults {}
if {$master eq "NULL"} {
    lappend faults "no macro $design in $lef"
} else {
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend faults [format "size %.3f x %.3f um, layout %.3f x %.3f um" \
            [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
            [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
    }
    set checked 0
    foreach bterm [$block getBTerms] {
        set name  [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend faults "port $name is missing from the abstract"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            lappend faults "$name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the layout"
        }
        if {[$mterm getSigType] ne [$bterm getSigType]} {
            lappend faults "$name is [$mterm getSigType] in the abstract, [$bterm getSigType] in the layout"
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                    [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                if {$shape ni $shapes} {
                    lassign $shape layer x_low y_low x_high y_high
                    lappend faults [format "%s: layout shape on %s at (%.3f %.3f) (%.3f %.3f) is not in the abstract" \
                        $name $layer [expr {$x_low / $dbu}] [expr {$y_low / $dbu}] [expr {$x_high / $dbu}] [expr {$y_high / $dbu}]]
                }
            }
        }
        incr checked
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            lappend faults "abstract pin [$mterm getName] is no port of the layout"
        }
    }
}
if {[llength $faults]} {
    puts $result "lef_pins\tfail\t[llength $faults] faults, first: [lindex $faults 0]"
    foreach fault [lrange $faults 0 19] {
        puts "FAIL $fault"
    }
} else {
    puts $result "lef_pins\tpass\t$checked ports match in name, direction, use, layer and shape; size matches"
}
close $result
