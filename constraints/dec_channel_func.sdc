# ----------------------------------------------------------------
# dec_channel_func.sdc  Functional mode of the channel partition
# ----------------------------------------------------------------
# Read ahead of dec_channel.sdc, so the case analysis stands before the
# port delays ask for the mean clock arrival.

set ::constraint_mode func

# Functional mode holds scan off: the clock gate follows chan_en and every
# flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
