==========================================
Run 07: first routed top and sign-off run
==========================================

The top was routed on views of the partition written from its final
layout and run through the sign-off command in full (snapshot of 21:43).
The partition changed by ECO while the top was built, so checks that
compare the two (the partition's LEF and GDS against the top's) differ
and are not a finding of this run.

The results are listed below. Checks not named passed or failed only on
rows of the pending list that no longer apply.

================= ===================================================================
Check             Result
================= ===================================================================
bench, coverage,  Pass, goals latency_cycles 11 and out_samples_per_kcycle 2001
goals, gatesim
equiv, rtl,       Pass
structure,
crossings
ir, power, grid   Pass
mutants           23 of 30 (bar 26), listed
slack             Setup -0.548 ns in func from the FIFO write pointer to FIFO 3's
                  word registers, 114 endpoints; shift mode misses from rst_dsp_n
                  by up to -11.8 ns, because the reset pins are not held in shift
electrical        29 pins over the slew limit, 10 over 300 fF, scan_in[8], scan_in[9]
                  and scan_out[8] without a port buffer
routing           7,859 Min_Area markers on Metal2, 1,344 on Metal3, 750 on
                  Metal4 and 5 spacing markers on Metal2
lvs               Pass except the partition cell against its newer GDS
drc               Not finished when this record was written
================= ===================================================================

The Min_Area markers are the router's patches, which the flow's final
stage drops when it extracts parasitics before writing the database
(the sign-off help on layout warns of this). The shift-mode misses call
for case analysis holding rst_dsp_n and rst_fab_n inactive in shift. FIFO
3 sits just west of the keep-out, far from the write pointer, and its
word registers need the write address buffered towards it.

A second repair and reroute of the top against the fourth ECO's partition
views gave setup -0.18 ns at slow on two endpoints (TNS -0.34 ns), from
the dsp reset synchronizer to ``u_chan2/rst_n`` and ``u_chan3/rst_n``
through a buffer that repair had inserted before its net had parasitics,
and hold +0.42 ns at slow and +0.13 ns at fast, from the flow's own
extraction. No sign-off run was made on that layout. The top's clock tree
runs 2.3 ns later at its own registers than at the partition clock pins,
which allows for the partition's internal latency. 348 antenna diodes sit
at the partition boundaries.
