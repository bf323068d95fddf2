# ----------------------------------------------------------------
# check_macros.tcl  SRAM shapes and macro count of a netlist
# ----------------------------------------------------------------
# Usage: tclsh flow/check_macros.tcl TOP NETLIST...

set withdrawn {RM_IHPSG13_1P_512x64_c2_bm_bist}
set limit     20

lassign $argv top
set netlists [lrange $argv 1 end]
if {$top eq "" || [llength $netlists] == 0} {
    puts stderr "usage: tclsh check_macros.tcl TOP NETLIST..."
    exit 2
}

# ----------------------------------------------------------------
# Modules and their instances
# ----------------------------------------------------------------
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam}
array set children {}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        puts stderr "check-macros: cannot read $netlist"
        exit 1
    }
    set channel [open $netlist]
    set text [regsub -all {//[^\n]*} [read $channel] ""]
    set text [regsub -all {/\*.*?\*/} $text ""]
    close $channel
    set modules 0
    foreach chunk [split [regsub -all {\mendmodule\M} $text "\x01"] "\x01"] {
        if {![regexp {\mmodule\s+(\\\S+|\w+)(.*)} $chunk whole name body]} {
            continue
        }
        incr modules
        set list {}
        foreach {whole master instance} [regexp -all -inline -line {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $body] {
            if {$master ni $keywords} {
                lappend list $master $instance
            }
        }
        set children($name) $list
    }
    if {$modules == 0} {
        puts stderr "check-macros: no module in $netlist"
        exit 1
    }
}
if {![info exists children($top)]} {
    puts stderr "check-macros: module $top is not in [join $netlists {, }]"
    exit 1
}

# ----------------------------------------------------------------
# Macros below the top, by hierarchy
# ----------------------------------------------------------------
proc is_macro {master} {
    return [regexp {^RM_IHPSG13_} $master]
}

proc collect {module path} {
    global children
    set found {}
    foreach {master instance} $children($module) {
        set name [string trim $instance "\\ "]
        if {[is_macro $master]} {
            lappend found $master $path$name
        } elseif {[info exists children($master)]} {
            lappend found {*}[collect $master $path$name/]
        } elseif {![string match sg13g2_* $master]} {
            puts stderr "check-macros: $path$name is a $master, which no netlist defines"
            exit 1
        }
    }
    return $found
}

set macros [collect $top ""]
array set count {}
set failures 0
foreach {master instance} $macros {
    incr count($master)
    if {$master in $withdrawn} {
        puts "FAIL withdrawn shape $master at $instance"
        incr failures
    }
}
set total [expr {[llength $macros] / 2}]
foreach master [lsort [array names count]] {
    puts [format "  %-36s %3d" $master $count($master)]
}
puts [format "  %-36s %3d (limit %d)" total $total $limit]
if {$total > $limit} {
    puts "FAIL $top holds $total macros, above the memory BIST limit of $limit"
    incr failures
}
if {$failures} {
    puts "check-macros: $top FAILED"
    exit 1
}
puts "check-macros: $top passed"
