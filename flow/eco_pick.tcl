# ----------------------------------------------------------------
# eco_pick.tcl  Best routed database of the ECO rounds
# ----------------------------------------------------------------
# tclsh flow/eco_pick.tcl BUILD RESULTS ROUNDS
#
# Every round reroutes the whole design, so a later round can end worse
# than an earlier one (on the partition: +0.443 ns and 6 electrical misses
# after the second round, -0.055 ns and 12 after the third). The round
# whose result meets setup and hold with the fewest slew and load misses
# and registers on clock branch nets, then the most setup slack, is kept.

lassign $argv build results rounds

proc parse {line} {
    if {![regexp {setup (-?[0-9.]+) hold (-?[0-9.]+) slew ([0-9]+) capacitance ([0-9]+) branch ([0-9]+)} $line -> setup hold slew cap branch]} {
        puts stderr "eco_pick: cannot read '$line'"
        exit 1
    }
    return [list $setup $hold $slew $cap $branch]
}

proc better {key other} {
    foreach a $key b $other {
        if {$a < $b} {
            return 1
        }
        if {$a > $b} {
            return 0
        }
    }
    return 0
}

# Round 0 is the routing step's own result, read before the first round.
set best ""
for {set round 0} {$round <= $rounds} {incr round} {
    set report [file join $build eco_[expr {max($round, 1)}].rpt]
    if {![file readable $report]} {
        puts stderr "eco_pick: missing $report"
        exit 1
    }
    set lines [split [string trim [read [open $report]]] "\n"]
    if {$round == 0 || [lindex $lines end] eq "unchanged"} {
        set result [parse [lindex $lines 0]]
    } else {
        set result [parse [lindex $lines end]]
    }
    lassign $result setup hold slew cap branch
    set key [list [expr {$setup >= 0 && $hold >= 0 ? 0 : 1}] [expr {$slew + $cap + $branch}] [expr {-$setup}]]
    puts [format "eco_pick: round %d setup %.3f hold %.3f slew %d capacitance %d branch %d" \
        $round $setup $hold $slew $cap $branch]
    if {$best eq "" || [better $key $best_key]} {
        set best     $round
        set best_key $key
    }
}

# Round N's output is round N+1's input, and the last one's is 5_2_route.odb.
if {$best < $rounds} {
    set chosen [file join $results 5_2_route_eco[expr {$best + 1}]_in.odb]
    file copy -force $chosen [file join $results 5_2_route.odb]
}
puts "eco_pick: round $best kept"
