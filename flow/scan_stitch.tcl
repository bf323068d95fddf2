# ----------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------

# The flow sources this file inside a procedure, so the procedures below
# read the block through ::scan_block.
set ::scan_block [ord::get_db_block]
set block $::scan_block
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc scan_net_name {name} {
    return [string map {\\ {}} $name]
}

# Net on the core side of a port: past the port buffer, when there is one
proc core_side_net {port} {
    set bterm [$::scan_block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 960 "No port $port"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        set load  [lindex $loads 0]
        if {[llength $loads] == 1 && [$load isInputSignal] &&
            [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            foreach iterm [[$load getInst] getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Net that a chain's first flop reads from a scan input port. A port with
# no buffer of its own (an input that the RTL leaves unread until
# stitching) gets one, so no flop hangs on the port directly.
proc chain_input_net {port} {
    set net [core_side_net $port]
    set bterm [$::scan_block findBTerm $port]
    if {$net ne [$bterm getNet]} {
        return $net
    }
    set index  [string map {[ {} ] {}} [string range $port 7 end]]
    set inner  [odb::dbNet_create $::scan_block "scan_in_net_$index"]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $::scan_block $master "scan_in_buffer_$index"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $inner
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $inner
}

# Drives an output port from a chain's last flop, past the port buffer
proc connect_output {port net} {
    set bterm    [$::scan_block findBTerm $port]
    set port_net [$bterm getNet]
    set driver   ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old   [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # An unbuffered port gets its own buffer, so the chain's last flop
        # never drives the port and its functional loads together.
        set index  [string map {[ {} ] {}} [string range $port 8 end]]
        set old    $port_net
        set output [odb::dbNet_create $::scan_block "scan_out_net_$index"]
        $bterm disconnect
        $bterm connect $output
        set master [[ord::get_db] findMaster sg13g2_buf_2]
        set buffer [odb::dbInst_create $::scan_block $master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    remove_unused_tie $old
}

# A tie cell whose net has no load left is removed with its net.
proc remove_unused_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set tie [$iterm getInst]
    }
    if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        foreach iterm [$tie getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
                return
            }
        }
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Clock root of a flop: the port reached back through buffers and gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------
array unset domain
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 961 "No clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend domain($root) [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------
# The flops of a clock are cut into equal chains by x. Each chain climbs
# its west half and comes back down its east half, row strip by row strip,
# so both of its ends lie at the south edge beside the test pins.
set strip 20.0

proc serpentine {flops strip direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int(floor($y / $strip))}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set key_x [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key_x $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lindex $item 2
    }]
}

proc chain_order {flops strip} {
    set flops [lsort -real -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    set up    [serpentine [lrange $flops 0 [expr {$half - 1}]] $strip up]
    set down  [serpentine [lrange $flops $half end] $strip down]
    return [concat $up $down]
}

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------
# SCAN_CHAINS holds one triple a chain: scan input, scan output and clock
# port. No chain may end on the first stage of a synchronizer, since that
# stage would then feed the scan output straight across a crossing.
set not_last   [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : ""}]

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set scan_enable [core_side_net scan_en]
array unset chains
foreach {scan_in scan_out clock} $::env(SCAN_CHAINS) {
    lappend chains($clock) $scan_in $scan_out
}

set report {}
foreach clock [lsort [array names chains]] {
    if {![info exists domain($clock)]} {
        utl::error FLW 962 "No scan flop on $clock"
    }
    set flops [lsort -real -index 1 $domain($clock)]
    set count [expr {[llength $chains($clock)] / 2}]
    set total [llength $flops]
    set first 0
    set index 0
    foreach {scan_in scan_out} $chains($clock) {
        incr index
        set last  [expr {($total * $index) / $count - 1}]
        set order [chain_order [lrange $flops $first $last] $strip]
        set first [expr {$last + 1}]

        if {$not_last ne ""} {
            for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
                set name [scan_net_name [[lindex $order $position] getName]]
                if {![matches_any $not_last $name]} {
                    break
                }
            }
            if {$position < 0} {
                utl::error FLW 963 "Every flop of $scan_in matches $not_last"
            }
            set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        }

        set previous [chain_input_net $scan_in]
        foreach inst $order {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[scan_net_name [$inst getName]]_scan"]
                $q connect $previous
            }
        }

        # The output was tied low in the RTL until stitching.
        connect_output $scan_out $previous

        set names [lmap inst $order {scan_net_name [$inst getName]}]
        lappend report [list $scan_in $scan_out $clock [llength $order] $names]
        utl::info FLW 964 "Chain $scan_in to $scan_out on $clock: [llength $order] flops"
    }
}

# ----------------------------------------------------------------
# Chain list and netlist
# ----------------------------------------------------------------
set listing [open $::env(SCAN_CHAIN_LIST) w]
puts $listing "# Generated by flow/scan_stitch.tcl: scan input, output, clock, length, then flops from input to output"
foreach chain $report {
    lassign $chain scan_in scan_out clock length names
    puts $listing "chain $scan_in $scan_out $clock $length"
    foreach name $names {
        puts $listing "  $name"
    }
}
close $listing

global_connect
write_verilog $::env(SCAN_NETLIST)
