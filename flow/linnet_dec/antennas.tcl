# ----------------------------------------------------------------
# antennas.tcl  Diodes at the partition boundaries and input ports
# ----------------------------------------------------------------

# The partition's abstract carries no antenna values, so a net that
# crosses its edge can break the rule in the GDS while check_antennas
# passes. A diode goes beside each partition input and beside each gate
# that a partition output drives, ahead of global routing.
# A top input port's net runs from its pin to the port buffer, up to a few
# hundred microns in the upper metals, with no diffusion of its own: run 18
# left fab_in_data[30] at a ratio of 200.47 against 200 in the strict
# reading of the kit's antenna deck. A diode also goes beside each gate that
# a top input port drives (clock ports excepted, whose nets the tree
# builder owns and which the strict reading passed).
# The flow sources this file inside a procedure, so the values that the
# procedure below shares are global.
set block       [ord::get_db_block]
set ::diode     [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes    0

proc add_diode {net x y {prefix partition_diode}} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "${prefix}_$::diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dec_channel"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            # step out of the partition to the row beyond its edge
            if {$y > ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMax] + 12000}]
            } else {
                set y [expr {[$box yMin] - 16000}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::info FLW 980 "Partition boundary diodes: $::diodes"

set partition_diodes $::diodes
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] getName] in {dec_channel sg13g2_antennanp}} {
            continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y port_diode
    }
}
utl::info FLW 979 "Input port diodes: [expr {$::diodes - $partition_diodes}]"

global_connect
detailed_placement
check_placement

source $::env(FASTROUTE_TCL)
