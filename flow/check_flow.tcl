# ----------------------------------------------------------------
# check_flow.tcl  Constraint, macro and supply faults of a stage
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
# The committed SDC is read as written, since the flow's own copy drops
# whatever matched nothing.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        fail "SDC: [string trim $line]"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Scan inputs stay open until the chains are stitched, so an open SCD or SCE
# pin of a scan flop is listed apart and does not fail the stage.
set open_scan_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
            dict set open_scan_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
        }
    }
}

tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks}
set setup_lines {}
set unstitched 0
foreach line [split $setup_messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
        continue
    }
    if {[dict exists $open_scan_pins [string map {\\ {}} $line]]} {
        incr unstitched
        continue
    }
    lappend setup_lines $line
}
puts "Open scan inputs awaiting stitching: $unstitched"
if {[llength $setup_lines] > 0} {
    fail "check_setup reports [llength $setup_lines] items"
    foreach line [lrange $setup_lines 0 29] {
        puts "    $line"
    }
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "Macros checked: [llength $macros]"

# ----------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
# Before legal placement only the fixed instances are held to the grid.
set grid_options [expr {[info exists ::env(GRID_CHECK)] ? $::env(GRID_CHECK) : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "power grid of $net: $message"
    }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
if {$failures} {
    puts "check-flow: $failures failures"
    exit 1
}
puts "check-flow: passed"
