# ----------------------------------------------------------------
# extract.tcl  Extracted parasitics and constraints as sign-off reads
# ----------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off takes max RC at the slow
# corner and min RC at the fast one as the extracted capacitance times 1.12
# and 0.88, so each loaded corner reads its own scaled copy. Without it the
# flow read the partition's setup 0.39 ns better than sign-off.
#
# The port delays count from the mean clock arrival, which is computed as
# the constraints are read, so the parasitics are read ahead of them. The
# timer keeps the nets' reduced models from before that, so the parasitics
# are read once more after the constraints, as sign-off does. With the
# constraints read first, the arrival came out 87 ps early.
proc read_extracted {spef constraints} {
    set scale {slow 1.12 typ 1.0 fast 0.88}
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef

    set files {}
    foreach corner $::env(CORNERS) {
        if {![dict exists $scale $corner]} {
            utl::error FLW 971 "No capacitance scale for corner $corner"
        }
        set file   "[file rootname $spef]_$corner.spef"
        set input  [open $spef]
        set output [open $file w]
        set scaled 0
        while {!$scaled && [gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
                set line "*C_UNIT [dict get $scale $corner] PF"
                set scaled 1
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$scaled} {
            utl::error FLW 970 "No capacitance unit of 1 PF in $spef"
        }
        lappend files $corner $file
    }

    foreach {corner file} $files {
        read_spef -corner $corner $file
    }
    set ::clock_tree_built 1
    foreach sdc $constraints {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    foreach {corner file} $files {
        read_spef -corner $corner $file
    }
}
