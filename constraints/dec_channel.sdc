# ----------------------------------------------------------------
# dec_channel.sdc  Channel partition timing constraints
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

# The clock runs at 40 ns from its port in shift
if {$mode eq "shift"} {
    set dsp_period 40.0
} else {
    set dsp_period 8.51
}

# ----------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.26 [get_clocks clk_dsp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_dsp]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------
# The partition's timing views are written without a driving cell, which
# write_timing_model would count into every arc ahead of the top's own.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers, once the
# tree is built
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]

# ----------------------------------------------------------------
# Budgets from the top level
# ----------------------------------------------------------------
# mod_data is the top's modulator bus (3.4 ns from the clk_dsp pin) behind
# one top input buffer and its wire, at most 0.3 ns at the slow corner, so
# 3.7 ns from the partition's clk_dsp pin.
#
# The other inputs leave top registers and the outputs end at top
# registers. Clock to output 0.35 ns, 2 mm of buffered route across the
# top strip 1.15 ns and 0.3 ns of skew against the partition's registers
# come to 1.8 ns in, and route, setup 0.21 ns and skew to 1.66 ns out. Both
# get 2.5 ns, which also covers the test ports that the top passes from its
# pins (2.13 ns plus 0.3 ns).
#
# In shift every top port has 10 ns, so each partition port gets 10.3 ns.
if {$mode eq "shift"} {
    set modulator_budget 10.3
    set input_budget     10.3
    set output_budget    10.3
} else {
    set modulator_budget 3.7
    set input_budget     2.5
    set output_budget    2.5
}

# ----------------------------------------------------------------
# Modulator bus
# ----------------------------------------------------------------
# In function the modulators launch with clk_dsp at the top's pin, so this
# budget is timed from the clk_dsp port edge and not from the mean arrival.
set modulator_inputs [get_ports {mod_data[*]}]

if {$mode eq "shift"} {
    set_input_delay {*}$dsp_outside -max $modulator_budget $modulator_inputs
    set_input_delay {*}$dsp_outside -min 0.0               $modulator_inputs
} else {
    set_input_delay -clock clk_dsp -max $modulator_budget $modulator_inputs
    set_input_delay -clock clk_dsp -min 0.0               $modulator_inputs
}

# ----------------------------------------------------------------
# Control, table and sample ports
# ----------------------------------------------------------------
set control_inputs [get_ports {rst_n dec_phase chan_en chan_mute}]
set table_inputs   [get_ports {tbl_wr tbl_rd tbl_branch[*] tbl_field[*] tbl_addr[*] tbl_wdata[*]}]
set sample_outputs [get_ports {tbl_rdata[*] tbl_rvalid smp_data[*] smp_valid sat_event}]

set_input_delay  {*}$dsp_outside -max $input_budget  $control_inputs
set_input_delay  {*}$dsp_outside -min 0.0            $control_inputs
set_input_delay  {*}$dsp_outside -max $input_budget  $table_inputs
set_input_delay  {*}$dsp_outside -min 0.0            $table_inputs
set_output_delay {*}$dsp_outside -max $output_budget $sample_outputs
set_output_delay {*}$dsp_outside -min 0.0            $sample_outputs

# ----------------------------------------------------------------
# Memory test port
# ----------------------------------------------------------------
# The command leaves top registers at the top's south pins and the flags
# end at top registers, like the table port.
set test_inputs  [get_ports {bist_en bist_wen bist_ren bist_clear bist_addr[*] bist_data[*]}]
set test_outputs [get_ports {bist_fail[*]}]

set_input_delay  {*}$dsp_outside -max $input_budget  $test_inputs
set_input_delay  {*}$dsp_outside -min 0.0            $test_inputs
set_output_delay {*}$dsp_outside -max $output_budget $test_outputs
set_output_delay {*}$dsp_outside -min 0.0            $test_outputs

# A_BIST_EN switches the macro's input and clock muxes and has no timing
# arc in the macro's Liberty, so no check ends there and no constraint can
# name the pin (set_max_delay and set_false_path refuse it as an endpoint).
# Its exception stands in words instead: the band registers change it only
# while A_MEN and A_BIST_MEN are low in the cycle before and the cycle
# after, which the project's internal checks assert at every macro in every
# testbench run (checks/internal_checks.sv, assertion bist_en_guard), so
# the change falls outside every access window.

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
set_input_delay  {*}$dsp_outside -max $input_budget  [get_ports {scan_in[*]}]
set_input_delay  {*}$dsp_outside -min 0.0            [get_ports {scan_in[*]}]
set_output_delay {*}$dsp_outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$dsp_outside -min 0.0            [get_ports {scan_out[*]}]

# Scan enable, timed in the flow only
if {$mode eq "flow"} {
    set_input_delay {*}$dsp_outside -max $input_budget [get_ports scan_en]
    set_input_delay {*}$dsp_outside -min 0.0           [get_ports scan_en]
}
