# ----------------------------------------------------------------
# tight_clock_slew.sdc  Clock path slew limit that no tree meets
# ----------------------------------------------------------------
# Bad input of checks/clock_tree.sh, read after a mode's constraints: a
# clock path limit of 50 ps, under the slew of any loaded clock buffer.
set_max_transition 0.05 -clock_path [all_clocks]
