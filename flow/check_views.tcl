# ----------------------------------------------------------------
# check_views.tcl  Corner order of the partition's timing views
# ----------------------------------------------------------------
# Usage: tclsh flow/check_views.tcl SLOW.lib TYPICAL.lib FAST.lib

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh check_views.tcl SLOW.lib TYPICAL.lib FAST.lib"
    exit 2
}
lassign $argv slow_file typical_file fast_file
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# ----------------------------------------------------------------
# Clock-to-output tables
# ----------------------------------------------------------------
# Returns a dict of output pin and edge (rise, fall) to the values of its
# rising_edge arc, one per load in the table.
proc output_arcs {file} {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
    set channel [open $file]
    set arcs [dict create]
    set pin ""
    set type ""
    set table ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set type ""
        } elseif {[regexp {timing_type\s*:\s*"?(\w+)"?} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
            set table $edge
        } elseif {$table ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> list]} {
            if {$type eq "rising_edge"} {
                dict set arcs $pin $table [lmap value [split $list ,] {string trim $value}]
            }
            set table ""
        }
    }
    close $channel
    return $arcs
}

set slow    [output_arcs $slow_file]
set typical [output_arcs $typical_file]
set fast    [output_arcs $fast_file]

# ----------------------------------------------------------------
# Corner order
# ----------------------------------------------------------------
# Every clock-to-output value must fall from slow to typical to fast. A
# view written with several corners loaded carries the slow values at
# every corner, and fails here.
if {[dict size $slow] == 0} {
    fail "no clock-to-output arc in $slow_file"
}
set compared 0
set worst_ratio 0.0
set worst_pin ""
dict for {pin edges} $slow {
    foreach corner {typical fast} {
        if {![dict exists [set $corner] $pin]} {
            fail "$pin has a clock-to-output arc at slow and none at $corner"
        }
    }
    if {![dict exists $typical $pin] || ![dict exists $fast $pin]} {
        continue
    }
    dict for {edge slow_values} $edges {
        set typical_values [dict get $typical $pin $edge]
        set fast_values    [dict get $fast $pin $edge]
        if {[llength $typical_values] != [llength $slow_values] ||
            [llength $fast_values] != [llength $slow_values]} {
            fail "$pin $edge tables differ in size between corners"
            continue
        }
        foreach slow_value $slow_values typical_value $typical_values fast_value $fast_values {
            if {!($fast_value < $typical_value && $typical_value < $slow_value)} {
                fail "$pin $edge clock to output slow $slow_value, typical $typical_value, fast $fast_value ns"
                break
            }
            set ratio [expr {$fast_value / $slow_value}]
            if {$ratio > $worst_ratio} {
                set worst_ratio $ratio
                set worst_pin "$pin $edge"
            }
        }
        incr compared
    }
}
dict for {pin edges} $fast {
    if {![dict exists $slow $pin]} {
        fail "$pin has a clock-to-output arc at fast and none at slow"
    }
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------
proc span {arcs} {
    set values {}
    dict for {pin edges} $arcs {
        dict for {edge list} $edges {
            lappend values [lindex $list 0]
        }
    }
    if {[llength $values] == 0} {
        return "none"
    }
    set values [lsort -real $values]
    return [format "%.3f to %.3f ns" [lindex $values 0] [lindex $values end]]
}
puts "Clock to output at the smallest load, over [dict size $slow] outputs"
puts [format "  %-8s %s" slow    [span $slow]]
puts [format "  %-8s %s" typical [span $typical]]
puts [format "  %-8s %s" fast    [span $fast]]
if {$worst_pin ne ""} {
    puts [format "  largest fast to slow ratio %.2f (%s)" $worst_ratio $worst_pin]
}

if {$failures} {
    puts "check-views: FAILED ($failures)"
    exit 1
}
puts "check-views: $compared arcs in corner order"
