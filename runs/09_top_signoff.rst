=================================================
Run 09: top on the partition of run 08, sign-off
=================================================

The top was built from synthesis to GDS on the views of run 08's
partition (``make DESIGN=linnet_dec ECO_ROUNDS=1 final`` at 4 threads:
the repair round at the end of detailed routing and one ECO round), and
run through the sign-off command in full with the partition's run 08 at
its side. Its figures were recorded in ``runs/signoff.csv`` until run 11
replaced them. The kit's extra DRC rules were left out, as a release does
above 10,000 cells.

================= ===================================================================
Check             Result
================= ===================================================================
bench, coverage,  Pass (goals: latency 11 cycles, 2,001 samples per 1,000 cycles)
gatesim, goals
equiv, rtl,       Pass
structure,
crossings
drc, lvs          Pass (0 markers; the partition as a black box, passed in run 08)
routing, antenna, Pass (0 router markers; the Min_Area markers of run 07 are gone)
macros, grid,
placement
power, ir         Pass: 269 mW with the four partitions, static drop 1.72 mV (0.14%)
clocks, sdc,      Pass (clock slew 81.5 ps, skew 0.17 ns among the top's registers)
constrained,
exceptions
mutants           23 of 30 (bar 26), listed
slack             Setup -0.287 ns at slow in func, from the dsp reset synchronizer to
                  ``u_chan3/rst_n`` and ``u_chan2/rst_n`` (11 endpoints, TNS
                  -0.86 ns); -0.046 ns at slow in shift on a crossing from
                  ``u_cfg_cdc.op_sel[3]`` to ``cmd_resp[4]`` (its 8.51 ns bound);
                  hold +0.147 ns at fast
electrical        3 pins over the slew limit (partition boundary diodes, 2.71 ns), 2
                  outputs over 300 fF (427 fF at most), 2 clock leaf buffers at a
                  fanout of 9
levels            Open: the partition's run 08 says OPEN
================= ===================================================================

Figures: 12,012 placed cells of the top's own (188,638 um2), 67,860 cells
over both levels, die 3,636 x 1,818.18 um.

The reset to the partitions leaves an inverter (inv_2) at 347 fF and a
buf_1 that repair had inserted for capacitance, at 361 fF and a slew of
2.27 ns. The ECO round saw +0.45 ns on it before the reroute, which
lengthened the net. The shift miss is on weakly driven nets too (buf_1
at 1.2 ns of slew). The flow now buffers the top to 1.0 ns of slew in its
own constraints, so that long nets no longer hang on the weakest cells.
The two leaf buffers at fanout 9 each took one register from a branch net
at the clock tree stage; the step now gives such a register its own leaf
buffer when every leaf nearby holds eight sinks.

Project checks on this layout: the scan shift simulation passes through
all ten chains (12,786 flip-flops across both levels), TopMetal2 spacing
passes (60 TopMetal2 shapes, none wider than 5 um), the clock tree check
finds no clock pin over a slew limit and a largest skew of 2.47 ns (the
top's registers against the partition pins, which the views' latency
explains). Flat timing failed at both corners: setup -1.309 ns at slow in
func, on the same reset reaching the partitions' registers as a recovery
path, and 1,163 drivers without parasitics. Those drivers are all the
clock tree's dummy loads (``clkload``), which drive no net; the check now
leaves drivers without loads out and counts the rest. On a copy of this
top's parasitics with five nets removed it fails with "5 drivers without
complete parasitics" in every session, and on the layout itself it passes
hold at fast (+0.014 ns) and fails setup at slow (-1.309 ns in func,
-0.105 ns in shift).
