# ----------------------------------------------------------------
# linnet_dec_func.sdc  Functional mode of the top level
# ----------------------------------------------------------------
# Read ahead of linnet_dec.sdc, so the case analysis stands before the
# port delays ask for the mean clock arrival.

set ::constraint_mode func

# Functional mode holds scan off: the reset synchronizers are in the path
# and every flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
