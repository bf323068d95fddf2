# ----------------------------------------------------------------
# dec_channel_shift.sdc  Scan shift mode of the channel partition
# ----------------------------------------------------------------
# Read ahead of dec_channel.sdc, so the case analysis stands before the
# port delays ask for the mean clock arrival.

set ::constraint_mode shift

# Shift mode opens the datapath clock gate and moves every flip-flop onto
# its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
