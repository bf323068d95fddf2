# ----------------------------------------------------------------
# lef_antenna.tcl  Gate area behind each input of an abstract
# ----------------------------------------------------------------

# write_abstract_lef gives the pins no antenna values, so the level above
# sees no gate behind an input: its antenna repair leaves a long net into
# the block alone, and the gate inside breaks the rule in the GDS. Each
# input gets the gate area that its net drives inside, from the cells' LEF.

# Gate area of every cell pin in the LEF files, as MASTER,PIN
proc lef_gate_areas {lefs} {
    set areas [dict create]
    foreach lef $lefs {
        set channel [open $lef]
        set master ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
                set sum $area
                if {[dict exists $areas $master,$pin]} {
                    set sum [expr {$sum + [dict get $areas $master,$pin]}]
                }
                dict set areas $master,$pin $sum
            }
        }
        close $channel
    }
    return $areas
}

# Writes the gate area of each input of the block into its abstract
proc add_lef_antenna {lef block lefs} {
    set areas [lef_gate_areas $lefs]
    set gate [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set total 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set key [[[$iterm getInst] getMaster] getName],[[$iterm getMTerm] getName]
                if {[dict exists $areas $key]} {
                    set total [expr {$total + [dict get $areas $key]}]
                }
            }
        }
        if {$total > 0.0} {
            dict set gate [$bterm getName] $total
        }
    }

    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set pin ""
    set written 0
    foreach line $lines {
        lappend output $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [dict exists $gate $pin] && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
            lappend output "    ANTENNAMODEL OXIDE1 ;"
            lappend output [format "    ANTENNAGATEAREA %.4f ;" [dict get $gate $pin]]
            incr written
            set pin ""
        }
    }
    if {$written != [dict size $gate]} {
        utl::error FLW 970 "antenna gate area written for $written of [dict size $gate] inputs in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    utl::info FLW 971 "Antenna gate area written for $written inputs of [$block getName]"
}
