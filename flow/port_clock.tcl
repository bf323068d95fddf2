# ----------------------------------------------------------------
# port_clock.tcl  Port registers' clock arrival near the mean
# ----------------------------------------------------------------

# Sign-off holds the registers on port paths within 0.5 ns of their clock's
# mean arrival. At the top the tree's branches run in the north strip, over
# the partitions, and the memory test port registers on the south edge hang
# below a 1.3 mm drop: they came 0.50 ns after the mean in run 22 and 0.35
# to 0.42 ns in runs 19 to 21. Where port registers arrive later than
# PORT_CLOCK_TARGET after the mean at the slow corner, the branch above them
# is fed from a higher level of the tree, skipping buffers, and the
# arrangement that brings the worst port register nearest the mean is kept.
# Timing repair follows on the changed tree.
#
# The step judges arrivals on placement estimates. The platform's clock wire
# resistance (2.49 ohm/um) is near Metal2's, while the router lays the top's
# clock mostly on Metal3 and Metal4; on run 31's routed top, that estimate
# read the memory test registers' 1.3 mm branch 0.49 ns later, relative to
# the mean, than the extracted layout, so a branch that the step moved up
# came out early at sign-off. Where PORT_CLOCK_WIRE_LAYERS names a
# horizontal and a vertical layer, the step estimates clock wires with
# their resistance and capacitance, and the platform's values stand again
# after it.
set port_clock_target [expr {$::env(PORT_CLOCK_TARGET) * 1e-9}]
if {[info exists ::env(PORT_CLOCK_WIRE_LAYERS)] && $::env(PORT_CLOCK_WIRE_LAYERS) ne ""} {
    set_wire_rc -clock -layers $::env(PORT_CLOCK_WIRE_LAYERS)
    utl::info FLW 939 "Port clock step: clock wires estimated on $::env(PORT_CLOCK_WIRE_LAYERS)"
}
set ::port_clock_corner slow
set port_clock_skip   $::env(PORT_CLOCK_SKIP)
set block             [ord::get_db_block]

# Midpoint of the early and late rising arrival at the slow corner
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && $corner eq $::port_clock_corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {$times eq {}} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Worst distance of a port register from the mean, and its register
proc port_spread {clock ports} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    set times [dict create]
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set time [clock_arrival $pin]
        if {$time eq {}} {
            continue
        }
        set sum [expr {$sum + $time}]
        incr count
        dict set times [get_full_name $pin] $time
    }
    if {$count == 0} {
        utl::error FLW 933 "Clock [get_name $clock]: no register arrival at the $::port_clock_corner corner"
    }
    set mean [expr {$sum / $count}]
    set worst 0.0
    set where ""
    foreach pin $ports {
        set name [get_full_name $pin]
        if {![dict exists $times $name]} {
            continue
        }
        set distance [expr {abs([dict get $times $name] - $mean)}]
        if {$distance > $worst} {
            set worst $distance
            set where $pin
        }
    }
    return [list $worst $where $mean]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Loads of a net, ports included
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Buffers of the tree from a register's clock pin up to the root
proc tree_path {register} {
    set path {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL" && $net ne ""} {
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" ||
            ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        lappend path $driver
        set net [input_net $driver]
    }
    return $path
}

proc move_input {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect $net
            return
        }
    }
}

# Port registers of each clock
set inputs {}
foreach port [all_inputs -no_clocks] {
    set skipped 0
    foreach pattern $port_clock_skip {
        if {[string match $pattern [get_full_name $port]]} {
            set skipped 1
        }
    }
    if {!$skipped} {
        lappend inputs $port
    }
}
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [get_cells -of_objects [get_property $path startpoint]]
}
set port_registers [dict create]
foreach cell $port_pins {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set port_registers [get_full_name $cell] $inst
    }
}

set lifted 0
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set ports {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ports $pin
        }
    }
    if {$ports eq {}} {
        continue
    }
    lassign [port_spread $clock $ports] worst where mean
    utl::info FLW 935 [format "Clock %s: %d port registers, worst %.3f ns from the mean (%s)" \
        $name [llength $ports] [expr {$worst * 1e9}] [get_full_name $where]]

    for {set round 0} {$round < 4 && $worst > $port_clock_target} {incr round} {
        set register [sta::sta_to_db_inst [$where instance]]
        set path [tree_path $register]
        set best {}
        set best_worst $worst
        # Each buffer of the lowest three is tried on each net up to six
        # levels higher than its own input.
        foreach low [lrange $path 0 2] {
            set index [lsearch -exact $path $low]
            set own [input_net $low]
            foreach high [lrange $path [expr {$index + 2}] [expr {$index + 7}]] {
                set net [output_net $high]
                if {$net eq "" || [sink_count $net] >= 8} {
                    continue
                }
                move_input $low $net
                lassign [port_spread $clock $ports] trial trial_where
                move_input $low $own
                if {$trial < $best_worst} {
                    set best_worst $trial
                    set best [list $low $net]
                }
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best low net
        set old [input_net $low]
        move_input $low $net
        utl::info FLW 936 [format "Clock %s: %s fed from %s, worst port register %.3f ns from the mean" \
            $name [$low getName] [$net getName] [expr {$best_worst * 1e9}]]
        incr lifted
        # A buffer left without loads goes, with its net
        set parent [driver_of $old]
        while {$parent ne "" && [string match sg13g2_buf_* [[$parent getMaster] getName]] &&
               [sink_count $old] == 0} {
            set above [input_net $parent]
            utl::info FLW 934 "Clock $name: [$parent getName] left without loads, removed with [$old getName]"
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $old
            set old $above
            set parent [driver_of $old]
        }
        lassign [port_spread $clock $ports] worst where mean
    }
    if {$worst > $port_clock_target} {
        utl::warn FLW 937 [format "Clock %s: worst port register %.3f ns from the mean, above %.3f" \
            $name [expr {$worst * 1e9}] $::env(PORT_CLOCK_TARGET)]
    }
}
utl::info FLW 938 "Tree branches fed from higher levels for port registers: $lifted"
if {[info exists ::env(PORT_CLOCK_WIRE_LAYERS)] && $::env(PORT_CLOCK_WIRE_LAYERS) ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
