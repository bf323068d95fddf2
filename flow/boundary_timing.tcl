# ----------------------------------------------------------------
# boundary_timing.tcl  Port slack of the partition at one corner
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 994 "boundary timing is one corner a session, not '$corner'"
}

# The layout with its parasitics, or the timing view in a wrapper that
# gives it the same ports
if {[info exists ::env(MODEL)] && $::env(MODEL) ne ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(ABSTRACT)
    read_liberty -corner $corner $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design $::env(DESIGN_NAME)_boundary
} else {
    read_db $::env(ODB)
    read_spef $::env(VIEW_SPEF)
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
# Both sides read the constraints that the view was written from, without
# their port delays, which count from registers inside the layout. Every
# port then gets a delay of zero from the clock port's edge.
set channel [open $::env(VIEW_SDC)]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
        lappend kept $line
    }
}
set boundary_sdc $::env(BOUNDARY_DIR)/boundary_$corner.sdc
set channel [open $boundary_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $boundary_sdc
set_clock_latency -source 0 [all_clocks]

set inputs [all_inputs -no_clocks]
set_input_delay  0.0 -clock [get_clocks clk_dsp] $inputs
set_output_delay 0.0 -clock [get_clocks clk_dsp] [all_outputs]

# ----------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------
set output [open $::env(BOUNDARY_DIR)/$::env(BOUNDARY_SIDE)_$corner.tsv w]
foreach port [concat $inputs [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    puts $output "[get_full_name $port]\t$setup\t$hold"
}
close $output
