# ----------------------------------------------------------------
# handoff.tcl  Hand-off sources, file set, checks and manifest
# ----------------------------------------------------------------
# Usage: tclsh flow/handoff.tcl sources  HANDOFF SIGNOFF_OUT
#        tclsh flow/handoff.tcl manifest HANDOFF SIGNOFF_OUT WORK [RUN]

package require json

lassign $argv step handoff signoff_out work run_label
if {$step ni {sources manifest} || $handoff eq "" || $signoff_out eq "" ||
    ($step eq "manifest" && $work eq "")} {
    puts stderr "usage: tclsh handoff.tcl sources HANDOFF SIGNOFF_OUT"
    puts stderr "       tclsh handoff.tcl manifest HANDOFF SIGNOFF_OUT WORK \[RUN\]"
    exit 2
}
set repo      [file normalize [file join [file dirname [info script]] ..]]
set scratch   [file join $handoff work]
set levels    {dec_channel linnet_dec}
set partition dec_channel
set modes     {func shift}
set corners   {slow slow_1p08V_125C max 1.12 typ typ_1p20V_25C nominal 1 fast fast_1p32V_m40C min 0.88}
set tolerance 0.020

# ----------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------
proc sha256 {file} {
    return [lindex [exec sha256sum $file] 0]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc git {args} {
    global repo
    return [exec git -C $repo {*}$args]
}

# Sign-off report of a level, or an empty dict when the run wrote none
proc report {level} {
    global signoff_out
    set file [file join $signoff_out $level report.json]
    if {![file readable $file]} {
        return {}
    }
    return [json::json2dict [read_text $file]]
}

# SDC files of a mode, in the order the sign-off run read them
proc mode_files {level mode} {
    global signoff_out
    set scripts [lsort [glob -nocomplain [file join $signoff_out $level timing $mode * sta.tcl]]]
    if {[llength $scripts] == 0} {
        return {}
    }
    set text [read_text [lindex $scripts 0]]
    if {![regexp -line {^set ::so::sdc \[list (.*)\]$} $text -> files] ||
        ![regexp -line {^set ::so::root "([^"]*)"$} $text -> root]} {
        return {}
    }
    return [lmap file $files {string range $file [string length $root/] end}]
}

# Commits from HEAD back, and the SHA-256 of a file at one of them
set history [split [git rev-list HEAD] "\n"]
array set blob_hash {}
proc hash_at {commit path} {
    global blob_hash
    if {[catch {git rev-parse $commit:$path} blob]} {
        return ""
    }
    if {![info exists blob_hash($blob)]} {
        set blob_hash($blob) [lindex [exec git -C $::repo cat-file blob $blob | sha256sum] 0]
    }
    return $blob_hash($blob)
}

# Newest commit whose tracked files all match the run's inputs
proc run_commit {inputs} {
    global history
    set tracked [split [git ls-files] "\n"]
    set paths [lmap path [dict keys $inputs] {if {$path in $tracked} {set path} else continue}]
    foreach commit $history {
        set match 1
        foreach path $paths {
            if {[hash_at $commit $path] ne [dict get $inputs $path]} {
                set match 0
                break
            }
        }
        if {$match} {
            return [list $commit $paths]
        }
    }
    return [list "" $paths]
}

# ----------------------------------------------------------------
# Sources: the constraints exactly as the sign-off runs read them
# ----------------------------------------------------------------
# Each file comes from the work tree when its hash matches the run's
# input, else from the newest commit that holds that content.
if {$step eq "sources"} {
    file mkdir $scratch
    set rows {}
    set failures 0
    foreach level $levels {
        set inputs [dict create]
        set data [report $level]
        if {[dict exists $data inputs]} {
            set inputs [dict get $data inputs]
        }
        set paths {}
        foreach mode $modes {
            foreach path [mode_files $level $mode] {
                if {$path ni $paths} {
                    lappend paths $path
                }
            }
        }
        if {[llength $paths] == 0} {
            puts "FAIL $level: no SDC list in the sign-off run's timing scripts"
            incr failures
        }
        foreach path $paths {
            set target [file join $scratch sources $path]
            set local  [file join $repo $path]
            if {![dict exists $inputs $path]} {
                file mkdir [file dirname $target]
                file copy -force $local $target
                lappend rows [list $level $path [sha256 $local] "work tree" unverified]
                puts "FAIL $level: $path has no hash in the sign-off report, so the work tree's copy is unverified"
                incr failures
                continue
            }
            set wanted [dict get $inputs $path]
            if {[file readable $local] && [sha256 $local] eq $wanted} {
                file mkdir [file dirname $target]
                file copy -force $local $target
                lappend rows [list $level $path $wanted "work tree" verified]
                continue
            }
            set origin ""
            foreach commit $history {
                if {[hash_at $commit $path] eq $wanted} {
                    set origin $commit
                    break
                }
            }
            if {$origin eq ""} {
                puts "FAIL $level: no commit holds $path as the sign-off run read it"
                incr failures
                continue
            }
            write_text $target [git show $origin:$path]\n
            if {[sha256 $target] ne $wanted} {
                puts "FAIL $level: $path from [string range $origin 0 11] does not reproduce the run's hash"
                incr failures
                continue
            }
            lappend rows [list $level $path $wanted "commit [string range $origin 0 11]" verified]
        }
    }
    write_text [file join $scratch sources.tsv] [join [lmap row $rows {join $row \t}] \n]\n
    foreach row $rows {
        puts [format "  %-12s %-36s %s" [lindex $row 0] [lindex $row 1] [lindex $row 3]]
    }
    exit 0
}

# ----------------------------------------------------------------
# Manifest step: state of each level
# ----------------------------------------------------------------
set checks {}
proc check {name result detail} {
    global checks
    lappend checks [list $name $result $detail]
}

array set level_run {}
array set level_short {}
array set level_commit {}
array set level_verdict {}
array set level_report {}
foreach level $levels {
    set data [report $level]
    set level_report($level) $data
    set run_dir [file join $signoff_out $level]
    set stamp [expr {[file exists $run_dir/report.json] ?
        [clock format [file mtime $run_dir/report.json] -format "%Y-%m-%d %H:%M UTC" -gmt 1] : "no report"}]
    set level_short($level) "[file tail [file normalize $signoff_out]]/$level"
    set level_run($level) "$level_short($level) ($stamp)"
    if {[dict size $data] == 0} {
        set level_verdict($level) "none (no report.json)"
        set level_commit($level) "unknown"
        check "$level: sign-off report" fail "$run_dir/report.json is missing, so the run's inputs, verdict, equivalence and lvs cannot be read"
        continue
    }
    set level_verdict($level) [dict get $data verdict]
    lassign [run_commit [dict get $data inputs]] commit paths
    if {$commit eq ""} {
        set level_commit($level) "none"
        check "$level: commit" fail "no commit from HEAD back holds the [llength $paths] tracked inputs exactly as the run read them"
    } else {
        set level_commit($level) [string range $commit 0 11]
        set changed {}
        foreach path $paths {
            set local [file join $repo $path]
            if {![file exists $local] || [sha256 $local] ne [dict get $data inputs $path]} {
                lappend changed $path
            }
        }
        set note [expr {[llength $changed] ? "; the work tree has since changed [llength $changed] of them ([join [lrange $changed 0 4] {, }][expr {[llength $changed] > 5 ? ", ..." : ""}])" : ""}]
        check "$level: commit" pass "[llength $paths] tracked inputs of the run match commit [string range $commit 0 11]$note"
    }

    # The signed-off database and GDS
    foreach {kind file} [list odb [file join $work $level final.odb] gds [file join $work $level final.gds]] {
        set key ""
        foreach path [dict keys [dict get $data inputs]] {
            if {[string match "*$level/final.$kind" $path]} {
                set key $path
            }
        }
        if {$key eq "" || ![file readable $file]} {
            check "$level: signed-off $kind" fail "no final.$kind among the run's inputs, or $file is missing"
        } elseif {[sha256 $file] ne [dict get $data inputs $key]} {
            check "$level: signed-off $kind" fail "$file is not the $key that the run read"
        } else {
            check "$level: signed-off $kind" pass "$file is the $key that the run read"
        }
    }
}

# ----------------------------------------------------------------
# File set
# ----------------------------------------------------------------
set files {}
proc deliver {name source level kind corner origin} {
    global files handoff
    if {![file readable $source]} {
        check "file $name" fail "$source is missing"
        return
    }
    exec cp -L -f $source [file join $handoff $name]
    lappend files [list $name $level $kind $corner $origin]
}

foreach level $levels {
    deliver $level.gds    [file join $work $level final.gds] $level GDS "" "layout, as signed off"
    deliver $level.lef    [file join $scratch $level.lef]    $level "LEF abstract" "" "write_abstract_lef"
    deliver $level.v      [file join $scratch $level.v]      $level "netlist, no supplies" "" "write_verilog"
    deliver $level.pg.v   [file join $scratch $level.pg.v]   $level "netlist, supplies" "" "write_verilog -include_pwr_gnd"
    foreach {short full rc scale} $corners {
        deliver ${level}_$short.spef [file join $signoff_out $level parasitics $full.spef] $level SPEF \
            "$full, $rc RC" "sign-off command's extraction"
    }
    foreach mode $modes {
        set sources [mode_files $level $mode]
        set text "# Constraints of $level in $mode mode, generated by flow/handoff.tcl (make handoff)\n"
        append text "# from [join $sources { then }], in the order the sign-off run read them\n"
        set complete [llength $sources]
        foreach path $sources {
            set file [file join $scratch sources $path]
            if {![file readable $file]} {
                set complete 0
                continue
            }
            append text "\n# ---- $path\n" [read_text $file]
        }
        if {$complete} {
            write_text [file join $scratch ${level}_$mode.sdc] $text
            deliver ${level}_$mode.sdc [file join $scratch ${level}_$mode.sdc] $level "SDC $mode" "" "sources as read"
        } else {
            check "$level: SDC $mode" fail "the sources of mode $mode are not all at hand"
        }
        foreach {short full rc scale} $corners {
            if {$short eq "typ"} {
                continue
            }
            deliver ${level}_${mode}_$short.sdc [file join $signoff_out $level timing $mode $full effective.sdc] \
                $level "SDC $mode, resolved" $full "sign-off run's write_sdc"
        }
    }
}
foreach {short full rc scale} $corners {
    deliver ${partition}_$short.lib [file join $scratch ${partition}_$short.lib] $partition Liberty \
        "$full, $rc RC" "write_timing_model, one corner a session"
}

# ----------------------------------------------------------------
# Checks of the views against their sources
# ----------------------------------------------------------------
# Constraint sources
set rows [split [string trim [read_text [file join $scratch sources.tsv]]] "\n"]
foreach level $levels {
    set verified   {}
    set unverified {}
    foreach row $rows {
        lassign [split $row \t] row_level path hash origin state
        if {$row_level ne $level} {
            continue
        }
        if {$state eq "verified"} {
            lappend verified $path
        } else {
            lappend unverified $path
        }
    }
    if {[llength $unverified] || [llength $verified] == 0} {
        check "$level: SDC sources" fail "not matched to the run's inputs: [join $unverified {, }]"
    } else {
        check "$level: SDC sources" pass "[llength $verified] files match the hashes that the run read"
    }
}

# Corner order of the partition's Liberty
set libraries [lmap {short full rc scale} $corners {file join $scratch ${partition}_$short.lib}]
lassign $libraries slow_lib typ_lib fast_lib
if {[catch {exec tclsh [file join $repo flow check_views.tcl] $slow_lib $typ_lib $fast_lib} message]} {
    check "$partition Liberty: corner order" fail [lindex [split $message \n] end]
} else {
    check "$partition Liberty: corner order" pass [lindex [split $message \n] end]
}

# Liberty against the layout's own timing of the boundary paths
foreach {short full rc scale} $corners {
    set layout_file [file join $scratch boundary layout_$short.tsv]
    set model_file  [file join $scratch boundary model_$short.tsv]
    if {![file readable $layout_file] || ![file readable $model_file]} {
        check "$partition Liberty $short: boundary timing" fail "missing $layout_file or $model_file"
        continue
    }
    array unset layout
    foreach line [split [string trim [read_text $layout_file]] "\n"] {
        lassign [split $line \t] port setup hold
        set layout($port) [list $setup $hold]
    }
    set worst 0.0
    set worst_port ""
    set faults {}
    set compared 0
    foreach line [split [string trim [read_text $model_file]] "\n"] {
        lassign [split $line \t] port setup hold
        if {![info exists layout($port)]} {
            lappend faults "$port only in the view"
            continue
        }
        foreach model_value [list $setup $hold] layout_value $layout($port) check {setup hold} {
            if {![string is double -strict $model_value] || ![string is double -strict $layout_value]} {
                if {$model_value ne $layout_value} {
                    lappend faults "$port $check: $model_value in the view, $layout_value in the layout"
                }
                continue
            }
            set difference [expr {abs($model_value - $layout_value)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_port "$port $check"
            }
            if {$difference > $tolerance} {
                lappend faults [format "%s %s slack %.3f ns in the view, %.3f ns in the layout" $port $check $model_value $layout_value]
            }
            incr compared
        }
        unset layout($port)
    }
    foreach port [array names layout] {
        lappend faults "$port only in the layout"
    }
    set summary [format "%d slacks compared, largest difference %.1f ps (%s), limit %.0f ps" \
        $compared [expr {$worst * 1000}] $worst_port [expr {$tolerance * 1000}]]
    if {[llength $faults]} {
        check "$partition Liberty $short: boundary timing" fail "$summary; [llength $faults] over, first: [lindex $faults 0]"
    } else {
        check "$partition Liberty $short: boundary timing" pass $summary
    }
}

# Abstract pins against the layout
foreach level $levels {
    set file [file join $scratch ${level}_lef.tsv]
    if {![file readable $file]} {
        check "$level LEF: pins" fail "no result in $file"
        continue
    }
    lassign [split [string trim [read_text $file]] \t] name result detail
    check "$level LEF: pins" $result $detail
}

# Netlists: the sign-off run's equivalence and lvs stand for them only when
# they are the netlists that the run exported from the same database.
foreach level $levels {
    foreach {name exported} [list $level.v final.v $level.pg.v final.pg.v] {
        set ours [file join $scratch $name]
        set theirs [file join $signoff_out $level layout $exported]
        if {![file readable $ours] || ![file readable $theirs]} {
            check "$level netlist $name: identity" fail "missing $ours or $theirs"
        } elseif {[sha256 $ours] ne [sha256 $theirs]} {
            check "$level netlist $name: identity" fail "differs from the sign-off run's layout/$exported"
        } else {
            check "$level netlist $name: identity" pass "identical to the sign-off run's layout/$exported"
        }
    }
    set data $level_report($level)
    foreach group {equiv lvs} {
        if {![dict exists $data checks $group status]} {
            check "$level netlist: $group" fail "no $group result, since the sign-off report is missing or lacks it"
            continue
        }
        set status [dict get $data checks $group status]
        set items [dict get $data checks $group items]
        set failed {}
        foreach item $items {
            if {[dict get $item status] ne "pass"} {
                lappend failed "[dict get $item name]: [dict get $item text]"
            }
        }
        set detail "sign-off $group: $status, [expr {[llength $items] - [llength $failed]}] of [llength $items] items passed"
        if {[llength $failed]} {
            append detail "; [lindex $failed 0]"
        }
        check "$level netlist: $group" [expr {$status eq "pass" ? "pass" : "fail"}] $detail
    }
}

# Parasitics: one extraction, scaled to each corner's RC
foreach level $levels {
    foreach {short full rc scale} $corners {
        set file [file join $handoff ${level}_$short.spef]
        if {![file readable $file]} {
            continue
        }
        set channel [open $file]
        set header [read $channel 2000]
        close $channel
        if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> design] || $design ne $level ||
            ![regexp -line {^\*C_UNIT (\S+) PF} $header -> unit] || $unit != $scale} {
            check "$level SPEF $short" fail "header names another design or a capacitance unit other than $scale pF"
        } else {
            check "$level SPEF $short" pass "design $design, capacitance unit $unit pF ($rc RC)"
        }
    }
}

# ----------------------------------------------------------------
# Figures on an abstract or a typical-only model
# ----------------------------------------------------------------
set estimates {}
lappend estimates "The timing figures of the linnet_dec sign-off run (slack, clock latency and skew, port figures) time the four partitions by dec_channel_*.lib, so they rest on an abstract. Flat timing across both netlists and SPEFs (make check-flat-timing) does not."
lappend estimates "The power and IR drop figures of the linnet_dec sign-off run take each partition as a block that draws the partition's own sign-off power at its place, not as its own cells and grid, so they are estimates."
set memories [file join $work $partition memories macros.mk]
if {[file readable $memories]} {
    set text [read_text $memories]
    set typical_only {}
    set shapes {}
    regexp -line {^MEMORY_SHAPES\s*:=\s*(.*)$} $text -> shapes
    foreach shape $shapes {
        foreach corner {SLOW FAST} {
            if {![regexp -line "^MEMORY_${corner}_LIBS\\s*:=.*$shape" $text]} {
                lappend typical_only $shape
            }
        }
    }
    if {[llength $typical_only]} {
        lappend estimates "Figures that time [join [lsort -unique $typical_only] {, }] rest on a typical-only model."
    } else {
        lappend estimates "No figure rests on a typical-only model: [join $shapes {, }] and dec_channel have slow, typical and fast views."
    }
} else {
    check "memory views" fail "$memories is missing, so typical-only models cannot be ruled out"
}
foreach level $levels {
    set data $level_report($level)
    if {![dict exists $data checks]} {
        lappend estimates "$level: no sign-off report, so its own notes on estimates are not listed."
        continue
    }
    dict for {group result} [dict get $data checks] {
        foreach note [dict get $result notes] {
            if {[regexp -nocase {estimat|abstract|typical} $note]} {
                lappend estimates "$level $group: $note"
            }
        }
    }
}

# ----------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------
set head [git rev-parse --short=12 HEAD]
set dirty [git status --porcelain -- flow Makefile constraints]
set lines {}
lappend lines "Linnet-DEC hand-off manifest"
lappend lines "Generated by flow/handoff.tcl (make handoff) on [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]. Do not edit."
lappend lines ""
lappend lines "1 Sources"
lappend lines ""
lappend lines "Hand-off scripts at commit $head[expr {$dirty ne "" ? ", with uncommitted changes in flow, Makefile or constraints" : ""}]."
if {$run_label ne ""} {
    lappend lines "Layout run: $run_label."
}
lappend lines ""
lappend lines [format "  %-12s %-44s %-22s %s" Level "Sign-off run" Verdict "Commit of its sources"]
foreach level $levels {
    lappend lines [format "  %-12s %-44s %-22s %s" $level $level_run($level) $level_verdict($level) $level_commit($level)]
}
lappend lines ""
lappend lines "2 Files"
lappend lines ""
lappend lines [format "  %-28s %-24s %-26s %-26s %-12s %s" File Kind Corner Run Commit "SHA-256 (first 16)"]
foreach row $files {
    lassign $row name level kind corner origin
    set corner_text [expr {$corner eq "" ? "any" : $corner}]
    lappend lines [format "  %-28s %-24s %-26s %-26s %-12s %s" $name $kind $corner_text $level_short($level) \
        $level_commit($level) [string range [sha256 [file join $handoff $name]] 0 15]]
}
lappend lines ""
lappend lines "  Every file comes from the level's sign-off run named above. SPEF files are that run's own"
lappend lines "  extraction (parasitics/CORNER.spef). Liberty, LEF and netlists are written by the hand-off"
lappend lines "  from the signed-off database, the Liberty on that run's SPEF of the same corner. The resolved"
lappend lines "  SDC files are that run's write_sdc of each mode and corner. The source SDC files source the"
lappend lines "  sign-off command's sdc.tcl for at_mean_arrival. The Liberty's setup and hold values include"
lappend lines "  the layout's 5% derates, and its clock-to-output values leave them to the top, which derates"
lappend lines "  those arcs itself."
lappend lines ""
lappend lines "3 Checks"
lappend lines ""
set failed 0
foreach row $checks {
    lassign $row name result detail
    if {$result ne "pass"} {
        incr failed
    }
    lappend lines [format "  %-4s %-50s %s" [string toupper $result] $name $detail]
}
lappend lines ""
lappend lines "4 Figures on an abstract or a typical-only model"
lappend lines ""
foreach estimate $estimates {
    lappend lines "  $estimate"
}
lappend lines ""
lappend lines "5 Not checked"
lappend lines ""
lappend lines "  The GDS files are delivered as the sign-off runs read them and were not checked again here."
lappend lines "  The resolved SDC files were not read back. The Liberty was compared with the layout at the"
lappend lines "  constraints it was written from (zero input slew, 20 fF loads, 5% derates), not at the"
lappend lines "  top's slews."
write_text [file join $handoff MANIFEST.txt] [join $lines \n]\n

puts [join $lines \n]
if {$failed} {
    puts "handoff: $failed checks failed"
    exit 1
}
puts "handoff: every check passed"
