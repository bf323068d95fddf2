# ----------------------------------------------------------------
# views.tcl  Partition abstract and timing view of one corner
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

# With several corners loaded, write_timing_model gives every view the
# slow corner's clock-to-output, which hides hold misses at the top. So
# each corner is written in a session of its own.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 991 "views are written one corner a session, not for '$corner'"
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
# A built tree is read with its propagated latency, and the port budgets
# then count from its mean arrival. The stage comes from the database's
# name unless VIEW_STAGE gives it.
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
    set stage $::env(VIEW_STAGE)
} else {
    set stage [lindex [split [file tail $::env(ODB)] _] 0]
}
set built [expr {[string is integer -strict $stage] && $stage >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
set ::timing_views 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$built} {
    set_propagated_clock [all_clocks]
}

# write_timing_model would count a driving cell into every arc ahead of
# the top's own driver, so the constraints as read must have none.
set view_sdc $::env(VIEW_DIR)/views_$corner.sdc
write_sdc -no_timestamp $view_sdc
set channel [open $view_sdc]
set constraints [read $channel]
close $channel
if {[regexp -line {^set_driving_cell.*$} $constraints line]} {
    utl::error FLW 992 "timing view constraints keep a driving cell: $line"
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------
# Capacitance follows the sign-off corners: maximum RC at slow and minimum
# RC at fast, 12% either side of the extraction rules' nominal. A SPEF
# given in VIEW_SPEF is read as it stands.
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} elseif {$built && $stage >= 5} {
    set nominal $::env(VIEW_DIR)/views_nominal.spef
    set spef    $::env(VIEW_DIR)/views_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal

    set input  [open $nominal]
    set output [open $spef w]
    set scaled 0
    while {!$scaled && [gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            set line "*C_UNIT $capacitance_scale($corner) PF"
            set scaled 1
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    file delete $nominal
    if {!$scaled} {
        utl::error FLW 993 "no *C_UNIT 1 PF line in the extracted SPEF"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------
# write_timing_model adds source latency to the model, and adds the
# constraints' port load to every entry of the output tables, so the top's
# own load would count twice.
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]

report_clock_latency -include_internal_latency
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# write_timing_model leaves the derates out of every arc. The top derates
# the clock-to-output arcs again, but never a setup or hold arc, so each
# input's setup and hold values are moved by what the derates cost that
# input here, timed from the clock port's edge.
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs
set_input_delay 0.0 -clock [get_clocks clk_dsp] $inputs

proc input_slack {inputs} {
    set slack [dict create]
    foreach port $inputs {
        foreach {key property} {setup_rising,rise slack_max_rise setup_rising,fall slack_max_fall
                                 hold_rising,rise slack_min_rise hold_rising,fall slack_min_fall} {
            dict set slack [get_full_name $port] $key [get_property $port $property]
        }
    }
    return $slack
}
set derated [input_slack $inputs]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set underated [input_slack $inputs]

set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set type ""
set edge ""
set moved 0
set largest 0.0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {timing_type\s*:\s*"?(\w+)"?} $line -> name]} {
        set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> name]} {
        set edge $name
    } elseif {$edge ne "" && [regexp {^(\s*values\s*\(\s*")([^"]*)(".*)$} $line -> head list tail]} {
        set key $type,$edge
        if {![regexp {^"\s*\)\s*;} $tail]} {
            utl::error FLW 996 "multi-row constraint table at $pin in $view"
        }
        if {[dict exists $derated $pin $key]} {
            set with    [dict get $derated $pin $key]
            set without [dict get $underated $pin $key]
            if {[string is double -strict $with] && [string is double -strict $without] &&
                abs($with) < 1e6 && abs($without) < 1e6} {
                set cost [expr {$without - $with}]
                set list [join [lmap value [split $list ,] {format %.5f [expr {[string trim $value] + $cost}]}] ,]
                set line "$head$list$tail"
                incr moved
                if {abs($cost) > abs($largest)} {
                    set largest $cost
                }
            }
        }
        set edge ""
    }
    lappend output $line
}
set channel [open $view w]
puts -nonewline $channel [join $output "\n"]
close $channel
utl::info FLW 995 [format "%d setup and hold values moved by the derates, at most %.3f ns" $moved $largest]

if {$corner eq "slow"} {
    set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef
    source [file join [file dirname [info script]] lef_antenna.tcl]
    add_lef_antenna $lef [ord::get_db_block] [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
}
