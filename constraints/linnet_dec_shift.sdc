# ----------------------------------------------------------------
# linnet_dec_shift.sdc  Scan shift mode of the top level
# ----------------------------------------------------------------
# Read ahead of linnet_dec.sdc, so the case analysis stands before the
# port delays ask for the mean clock arrival.

set ::constraint_mode shift

# Shift mode bypasses the reset synchronizers, opens the clock gates and
# moves every flip-flop onto its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts. With the
# synchronizers bypassed, a reset pin would otherwise reach every
# flip-flop's reset within one shift cycle.
set_case_analysis 1 [get_ports {rst_dsp_n rst_fab_n}]
