# ----------------------------------------------------------------
# reset_copies.tcl  Partition reset registers at their pins
# ----------------------------------------------------------------

# The dsp reset synchronizer has one output register for each partition.
# Each is placed just north of its partition's rst_n pin, so the partition
# reset leaves a register beside the pin and the long route from the
# synchronizer is an ordinary register to register path.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

array unset channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dec_channel" && [regexp {chan(\d+)} [$inst getName] -> index]} {
        set channel($index) $inst
    }
}
set pin_box [[[$channel(0) getMaster] findMTerm rst_n] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set clear   [expr {[lindex $::env(ROW_HALO) 1] + 2.0}]

set moved 0
array unset register
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential] ||
        ![regexp {u_dsp_rst_sync\.g_copy\[(\d)\]\.out_q} $name -> copy] || $copy == 0} {
        continue
    }
    set box [$channel([expr {$copy - 1}]) getBBox]
    set x   [expr {[$box xMin] / $dbu + $pin_x}]
    set y   [expr {[$box yMax] / $dbu + $clear}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set register([expr {$copy - 1}]) $inst
    incr moved
}
if {$moved != 4} {
    utl::error FLW 975 "Found $moved of 4 partition reset registers"
}
utl::info FLW 976 "Partition reset registers placed at their rst_n pins: $moved"

# Scan bypass gates
# Each register is followed by the gate that passes rst_dsp_n in scan mode.
# The placer pulls the four gates to their shared scan_mode inverter at the
# centre of the south edge, which sent the reset of u_chan0 across the top
# and back (1.5 ns in run 20). Each gate is placed just east of its register.
set beside 0
set shared [dict create]
foreach index {0 1 2 3} {
    set net [[$block findITerm "u_chan$index/rst_n"] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    set output ""
    foreach iterm [$register($index) getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    set fed 0
    if {$gate ne "" && ![[$gate getMaster] isSequential]} {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $output} {
                set fed 1
            }
        }
    }
    if {!$fed} {
        utl::error FLW 988 "No bypass gate between [$register($index) getName] and u_chan$index/rst_n"
    }
    set box [$register($index) getBBox]
    $gate setLocation [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]
    incr beside
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $output} {
            dict set shared [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
utl::info FLW 989 "Scan bypass gates placed beside their reset registers: $beside"

# Drivers of the gates' scan mode inputs
# The gates' other inputs come from scan_mode and rst_dsp_n and now span the
# top. Both are constant in every timed mode, so repair never sizes their
# drivers, and an inv_1 left 2.9 ns of slew at the far gates (run 21).
set sized 0
dict for {name net} $shared {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [[$driver getMaster] getName] -> kind size]} {
        utl::error FLW 977 "Net $name into the scan bypass gates has no inverter or buffer driver"
    }
    if {$size < 8} {
        $driver swapMaster [[ord::get_db] findMaster ${kind}_8]
        incr sized
    }
}
utl::info FLW 978 "Drivers of the scan bypass gates' shared inputs sized to 8: $sized of [dict size $shared]"
