# ----------------------------------------------------------------
# clock_tree.tcl  Clock latency, skew and slew of one level
# ----------------------------------------------------------------
# One OpenROAD session for one mode and one corner. The database, the
# parasitics and the report file come from the environment (see
# checks/clock_tree.sh).

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set label   "clock_tree $design $mode $corner"
set kit     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

proc stop {message} {
    global label
    puts "$label: FAIL, $message"
    exit 1
}

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------
# The kit ships the SRAM's fast view at -55 C only, so it stands in for
# -40 C at the fast corner.
switch $corner {
    slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { stop "unknown corner $corner" }
}
set libraries [list \
    [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$cell_corner.lib] \
    [file join $kit sg13g2_sram lib RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib]]
if {$design eq "linnet_dec"} {
    lappend libraries [file join $::env(PARTITION_VIEWS) dec_channel_$corner.lib]
}
set sdc_files [list constraints/${design}_$mode.sdc constraints/$design.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    lappend sdc_files $::env(EXTRA_SDC)
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

foreach file [concat [list $::env(ODB)] $libraries $sdc_files [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

if {[catch {read_db $::env(ODB)} message]} {
    stop "cannot read $::env(ODB): $message"
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        stop "cannot read $library: $message"
    }
}

# Parasitics
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        stop "cannot read $spef: $message"
    }
    set wires "extracted parasitics"
} else {
    source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
    estimate_parasitics -placement
    set wires "placement estimate of the wires"
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
# A clock path slew limit is taken as the SDC sets it, so set_max_transition
# is watched while the constraints are read.
set ::clock_path_limit {}
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_limit $word
                break
            }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {[catch {source $sdc} message]} {
        stop "cannot read $sdc: $message"
    }
}
if {[llength [all_clocks]] == 0} {
    stop "the constraints define no clock"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Latency and skew
# ----------------------------------------------------------------
# Latency is the rising arrival at each register clock pin. The spread of
# the late arrivals is given beside report_clock_skew, which also counts
# the macros' own clock latency. report_clock_skew fails with -clocks in
# this OpenROAD, so all clocks are reported at once and split by name.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set skew_text [sta::redirect_string_end]
set skews [dict create]
foreach line [split $skew_text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
        dict set skews $name $skew
    }
}

set report [open $::env(REPORT) a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        stop "$name reaches no register"
    }
    if {![dict exists $skews $name]} {
        stop "report_clock_skew gave no skew for $name"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-6s %-5s %-8s %6d sinks  latency %6.3f %6.3f %6.3f ns  spread %6.3f ns  skew %6.3f ns" \
        $mode $corner $name [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [dict get $skews $name]]
}

# ----------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------
# Every pin that carries a clock is on the tree: buffers, gates, muxes,
# register and macro clock pins.
set tree_pins {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
    set pins [[$instances next] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::is_clock $pin]} {
            lappend tree_pins $pin
        }
    }
    $pins finish
}
$instances finish
if {![llength $tree_pins]} {
    stop "no pin carries a clock"
}

# Clock slew is judged here only against the SDC's set_max_transition
# -clock_path. Liberty's own limits are the sign-off command's electrical
# check, so without an SDC limit the slews are only reported.
set over 0
set worst_slew 0.0
set worst_text ""
if {[llength $clock_path_limit]} {
    set limit [tcl::mathfunc::min {*}$clock_path_limit]
    set limit_source "the SDC's set_max_transition -clock_path of [format %.3f $limit] ns"
} else {
    set limit_source "none judged here, since the SDC sets no set_max_transition -clock_path"
}
foreach pin $tree_pins {
    set name  [get_full_name $pin]
    set slew  [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        stop "no slew at $name"
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_text [format "worst clock slew %.3f ns at %s" $slew $name]
    }
    if {[llength $clock_path_limit] && $slew > $limit} {
        incr over
        if {$over <= 20} {
            puts $report [format "%-6s %-5s over  %s slew %.3f ns, limit %.3f ns" $mode $corner $name $slew $limit]
        }
    }
}
puts $report [format "%-6s %-5s %d clock tree pins, %d over the limit, limit %s, %s" \
    $mode $corner [llength $tree_pins] $over $limit_source $worst_text]
close $report

set summary "[llength $tree_pins] clock tree pins, $worst_text, limit $limit_source ($wires)"
if {$over} {
    puts "$label: FAIL, $over pins over the slew limit; $summary"
    exit 1
}
puts "$label: PASS, $summary"
exit 0
