# ----------------------------------------------------------------
# linnet_dec.sdc  Top level timing constraints
# ----------------------------------------------------------------
# The flow reads this file alone, with scan_en and scan_mode free so that
# shift paths get hold repair. The sign-off modes read their case analysis
# file first, which also sets ::constraint_mode.

if {![info exists ::constraint_mode]} {
    set ::constraint_mode flow
}
set mode $::constraint_mode

# scan_mode is static in both timed modes and the flow holds it low, as
# functional mode does. scan_en stays free, so shift paths get hold repair.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports scan_mode]
}

# Both clocks run at 40 ns from their ports in shift
if {$mode eq "shift"} {
    set dsp_period 40.0
    set fab_period 40.0
} else {
    set dsp_period 8.51
    set fab_period 10.0
}

# ----------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.26 [get_clocks clk_dsp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_dsp]

# ----------------------------------------------------------------
# clk_fab
# ----------------------------------------------------------------
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.05 [get_clocks clk_fab]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The flow buffers to 1.0 ns of slew. Long top nets left at the library's
# 2.5 ns moved by up to 0.7 ns between repair and the rerouted layout (the
# reset to the partitions behind a buf_1 at 2.3 ns).
if {$mode eq "flow"} {
    set_max_transition 1.0 [current_design]
}

# Port delays count from the mean clock arrival at the registers, once the
# tree is built
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set fab_outside [at_mean_arrival clk_fab]

set dsp_quarter [expr {0.25 * $dsp_period}]
set fab_quarter [expr {0.25 * $fab_period}]

# ----------------------------------------------------------------
# Modulator buses, clk_dsp
# ----------------------------------------------------------------
# The modulators launch with clk_dsp at the pin, so the functional budget
# is timed from the clk_dsp port edge and not from the mean arrival.
set modulator_inputs [get_ports {mod0_data[*] mod1_data[*] mod2_data[*] mod3_data[*]}]

if {$mode eq "shift"} {
    set_input_delay {*}$dsp_outside -max $dsp_quarter $modulator_inputs
    set_input_delay {*}$dsp_outside -min 0.0          $modulator_inputs
} else {
    set_input_delay -clock clk_dsp -max 3.4 $modulator_inputs
    set_input_delay -clock clk_dsp -min 0.0 $modulator_inputs
}

# ----------------------------------------------------------------
# Fabric streams, clk_fab
# ----------------------------------------------------------------
set fabric_inputs  [get_ports {fab_in_data[*] fab_in_valid fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_data[*] fab_out_valid fab_out_reply}]

if {$mode eq "shift"} {
    set fabric_budget $fab_quarter
} else {
    set fabric_budget 5.0
}
set_input_delay  {*}$fab_outside -max $fabric_budget $fabric_inputs
set_input_delay  {*}$fab_outside -min 0.0            $fabric_inputs
set_output_delay {*}$fab_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fab_outside -min 0.0            $fabric_outputs

# ----------------------------------------------------------------
# Memory test port
# ----------------------------------------------------------------
# The chip's memory test controller runs on clk_dsp and has a quarter of the
# period on each side, like the other test ports.
set test_inputs  [get_ports {bist_en bist_wen bist_ren bist_clear bist_addr[*] bist_data[*]}]
set test_outputs [get_ports {bist_fail[*]}]

set_input_delay  {*}$dsp_outside -max $dsp_quarter $test_inputs
set_input_delay  {*}$dsp_outside -min 0.0          $test_inputs
set_output_delay {*}$dsp_outside -max $dsp_quarter $test_outputs
set_output_delay {*}$dsp_outside -min 0.0          $test_outputs

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
# Chains 0 to 7 run through the partitions and chain 8 through the top's
# clk_dsp registers. Chain 9 holds the top's clk_fab registers.
set dsp_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$dsp_outside -max $dsp_quarter $dsp_scan_inputs
set_input_delay  {*}$dsp_outside -min 0.0          $dsp_scan_inputs
set_output_delay {*}$dsp_outside -max $dsp_quarter $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0.0          $dsp_scan_outputs

set_input_delay  {*}$fab_outside -max $fab_quarter [get_ports {scan_in[9]}]
set_input_delay  {*}$fab_outside -min 0.0          [get_ports {scan_in[9]}]
set_output_delay {*}$fab_outside -max $fab_quarter [get_ports {scan_out[9]}]
set_output_delay {*}$fab_outside -min 0.0          [get_ports {scan_out[9]}]

# Scan enable, timed in the flow only. The sign-off modes hold it by case
# analysis. The tester changes scan_en 5 to 20 ns after a rising edge of
# both shift clocks at the ports (Linnet-DEC interface, section 2.1), and
# the next capturing edge comes four periods after the launching one. The
# scan shift check and the internal checks of every testbench run assert
# the rule (scan_en_settle). The copy of each delay on the other clock is
# no path: each register sees scan_en against its own clock.
if {$mode eq "flow"} {
    set_input_delay -clock clk_dsp -max 20.0 [get_ports scan_en]
    set_input_delay -clock clk_dsp -min 5.0  [get_ports scan_en]
    set_input_delay -clock clk_fab -max 20.0 [get_ports scan_en] -add_delay
    set_input_delay -clock clk_fab -min 5.0  [get_ports scan_en] -add_delay
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold  3 -from [get_ports scan_en]
    set_false_path -from [get_clocks clk_dsp] -through [get_ports scan_en] -to [get_clocks clk_fab]
    set_false_path -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_dsp]
}

# ----------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------
# Each reset is timed against its own clock, which constrains the first
# stage of its synchronizer.
set_input_delay  {*}$dsp_outside -max $dsp_quarter [get_ports rst_dsp_n]
set_input_delay  {*}$dsp_outside -min 0.0          [get_ports rst_dsp_n]
set_input_delay  {*}$fab_outside -max $fab_quarter [get_ports rst_fab_n]
set_input_delay  {*}$fab_outside -min 0.0          [get_ports rst_fab_n]

# rst_dsp_n and rst_fab_n are asynchronous and reach only the first stage
# of their synchronizer (and the bypass muxes in scan mode), so they are
# bounded to one clk_dsp period and have no hold check.
# Shift mode holds both at 1.
if {$mode ne "shift"} {
    set reset_inputs [get_ports {rst_dsp_n rst_fab_n}]
    set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
}

# ----------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------
# Every signal between the clocks enters a two-flip-flop synchronizer or is
# a FIFO word or handshake payload held stable while a synchronized pointer
# or toggle qualifies it, so each path is bounded to one clk_dsp period and
# hold is not checked.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
