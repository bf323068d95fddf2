# ----------------------------------------------------------------
# antennas.tcl  Diodes at the partition boundaries
# ----------------------------------------------------------------

# The partition's abstract carries no antenna values, so a net that
# crosses its edge can break the rule in the GDS while check_antennas
# passes. A diode goes beside each partition input and beside each gate
# that a partition output drives, ahead of global routing.
# The flow sources this file inside a procedure, so the values that the
# procedure below shares are global.
set block       [ord::get_db_block]
set ::diode     [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes    0

proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_diode_$::diodes"]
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

global_connect
detailed_placement
check_placement

source $::env(FASTROUTE_TCL)
