# ----------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top and its partitions
# ----------------------------------------------------------------
# One OpenSTA session for one mode and one corner. The netlists, the mode,
# the corner and any parasitics come from the environment (see
# checks/flat_timing.sh).

set mode     $::env(MODE)
set corner   $::env(CORNER)
set label    "flat_timing $mode $corner"
set kit      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set failures {}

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
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}

set libraries [list \
    [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$cell_corner.lib] \
    [file join $kit sg13g2_sram lib RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib]]
set netlists [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)]
set sdc_files [list constraints/linnet_dec_$mode.sdc constraints/linnet_dec.sdc]

set top_spef       [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
if {($top_spef eq "") != ($partition_spef eq "")} {
    stop "parasitics are given for one level only"
}
set parasitics [expr {$top_spef ne ""}]
set floating   0

set inputs [concat $libraries $netlists $sdc_files]
if {$parasitics} {
    lappend inputs $top_spef $partition_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

# ----------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        stop "cannot read $library: $message"
    }
}
foreach netlist $netlists {
    if {[catch {read_verilog $netlist} message]} {
        stop "cannot read $netlist: $message"
    }
}
if {[catch {link_design linnet_dec} message] || ![sta::network_is_linked]} {
    stop "linnet_dec does not link: $message"
}

# Every leaf cell needs a timing view, so that no partition is timed as a
# black box.
set unbound {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        lappend unbound [[$instance cell] name]
    }
}
$leaves finish
set unbound [lsort -unique $unbound]
set physical [lsearch -all -inline -regexp $unbound {^sg13g2_(fill|decap|antenna)}]
set unbound  [lsearch -all -inline -not -regexp $unbound {^sg13g2_(fill|decap|antenna)}]
if {[llength $unbound]} {
    stop "cells without a timing view: [lrange $unbound 0 9]"
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------
# The top's file goes first: read after the partitions, it leaves their
# port nets annotated only up to the partition pins.
if {$parasitics} {
    if {[catch {read_spef $top_spef} message]} {
        stop "cannot read $top_spef: $message"
    }
    foreach channel {0 1 2 3} {
        if {[catch {read_spef -path u_chan$channel $partition_spef} message]} {
            stop "cannot read $partition_spef for u_chan$channel: $message"
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || \
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        stop "the parasitic annotation report was not understood"
    }

    # The tree builder's dummy loads (clkload) drive no net, so their
    # outputs have no parasitics to annotate. Every other listed driver
    # counts.
    set listed 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        incr listed
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            stop "the parasitic annotation report names an unknown pin $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr floating
        }
    }
    if {$listed != $missing + $partial} {
        stop "the parasitic annotation report lists $listed drivers, not [expr {$missing + $partial}]"
    }
    set incomplete [expr {$missing + $partial - $floating}]
    if {$incomplete > 0} {
        lappend failures "$incomplete drivers without complete parasitics"
    }

    set ::clock_tree_built 1
    set source_note "parasitics of both levels, propagated clocks"
} else {
    set source_note "no parasitics, ideal clocks"
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
foreach sdc $sdc_files {
    if {[catch {source $sdc} message]} {
        stop "cannot read $sdc: $message"
    }
}

# ----------------------------------------------------------------
# Slack
# ----------------------------------------------------------------
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set figures {}
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($slack) > 1e6} {
        stop "no constrained $check path"
    }
    lappend figures [format "%s %.3f ns" $check $slack]
    if {$slack < 0} {
        lappend failures [format "%s slack %.3f ns" $check $slack]
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3
    }
}

# ----------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------
# The timer lists an endpoint whose only check is a set_max_delay with
# set_false_path -hold (reset inputs, crossings), so an endpoint with a
# finite setup slack counts as bounded. Before layout the scan inputs of the
# swapped flip-flops are still open, so an undriven SCD or SCE pin is
# counted apart there. With parasitics every other endpoint counts.
proc undriven_scan_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![regexp {/(SCD|SCE)$} $name]} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]] == 0 \
               && [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]] == 0}]
}

set unconstrained {}
set unstitched 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $error 1 end] {
        set pin [sta::find_pin $endpoint]
        if {$pin ne "NULL"} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack ni {INF -INF Inf -Inf} && abs($slack) < 1e6} {
                continue
            }
        }
        if {!$parasitics && [undriven_scan_pin $endpoint]} {
            incr unstitched
        } else {
            lappend unconstrained $endpoint
        }
    }
}
foreach endpoint [lrange $unconstrained 0 19] {
    puts "unconstrained endpoint $endpoint"
}
lappend figures "[llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
}
if {$unstitched} {
    lappend figures "$unstitched open scan inputs awaiting stitching left out"
}

if {[llength $physical]} {
    lappend figures "physical cells left out: [join $physical {, }]"
}
if {$floating} {
    lappend figures "$floating drivers of no load left out"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
set summary "[join $figures {, }] ($source_note)"
if {[llength $failures]} {
    puts "$label: FAIL, [join $failures {, }]; $summary"
    exit 1
}
puts "$label: PASS, $summary"
exit 0
