====================================================================
Runs 28 to 30: grouped readback, clock fanout check, macro pin slew
====================================================================

Runs 28, 29 and 30 are each one ``make signoff SIGNOFF_ARGS=--record``
from a clean clone with an empty build folder, at 8 threads, of commits
12a3f0e, 62c40be and f315590. Each found one fault of the partition flow
that stopped it or would fail sign-off, and each fault was fixed at its
cause in the next commit. Runs 29 and 30 were stopped once the next run
had started (run 30 after its partition's ECO rounds), so none of the three
reached the sign-off command.

Run 28: grouped readback
========================

Commit 12a3f0e combines the readback fields by macro and then by band
(run 27 record). Synthesis gave 16,336 cells (264,160 um2; 300,797 um2 as
placed), and the outline rule took a core of 865.44 x 1,258.74 um (die
870.24 x 1,266.30 um, 1,101,985 um2), expected at 52.9% over the rows and
51.2% over the core less the macros and halos. The span repeater step put
136 repeaters in the columns, against 176 in run 27, and global routing
ended with no overflow. Detailed routing ended with no violation.

The flow then stopped in its own clock fanout check after detailed
routing (``flow/clock_sinks.tcl``, FLW-0982): the macro clock net
``clknet_1_0_1_clk_dsp``, with five macro clock pins, counted 17 sinks.
The router's antenna repair had put 12 of its 17 diodes on that net, which
runs from a buf_16 in band L2 to the clock pins of M0, M1 and M2. The
sign-off command's fanout limit sets antenna diodes aside, and commit
62c40be makes the check do the same. ``tests/cases/clock_sinks_case.tcl``
ran on run 28's global-route database: twelve diodes on that net pass the
check, and four registers more fail it with FLW-0982.

Run 29: one slew miss at a macro pin
====================================

Run 29 (commit 62c40be) repeated run 28 up to detailed routing and went on
through the ECO rounds (flow's mode, setup and hold in ns, pins over the
slew and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -0.002, +0.015, 1 and 0       +0.111, +0.056, 3 and 0
2     +0.111, +0.056, 3 and 0       +0.189, +0.060, 1 and 0
3     +0.189, +0.060, 1 and 0       +0.287, +0.062, 1 and 0
===== ============================= =============================

Round 3 was kept. The floorplan check passed both readings on its routed
layout: 52.8% over the rows (354,447 um2 of 18,972 cells over 671,876
um2) and 51.0% over the core less the macros and halos (over 694,412
um2); 47.7% and 46.1% placed.

The slew miss is M1's A_WEN, 0.671 ns against the macro Liberty's 0.595
ns at slow (0.811 ns before round 3). ``macro_write[1]`` stands in band
L2, and its span repeater, a buf_4 at the north-east column mouth, drove
0.26 pF through the east column and along band L1 to the pin and to the
read enable's inverter. Repair did not size the repeater, and it cannot
put a buffer in the column, which holds no rows. Commit f315590 made a
repeater with a macro pin among its loads a buf_8.

The top of run 29 was built on this partition and stopped during its
second antenna round when run 31 started. Its ECO rounds read +0.204,
+0.156 and +0.292 ns of setup. Its slew counts (42, 38 and 32) are
pins of the constant ``scan_mode`` net and its port buffer, which the
flow's own count includes and no sign-off mode times, as in runs 23 and
24. The strict antenna reading of its kept round found 10 items at a
ratio of 200.0 against the limit of 200, and the first antenna round put
two diodes beside one gate (``_12730_``, inputs A and B).

Run 30: buf_8 repeater
======================

Run 30 (commit f315590) gave the same netlist and core, with the repeater
of M1's A_WEN a buf_8. Its ECO rounds read:

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -0.014, +0.024, 1 and 0       +0.080, -0.002, 1 and 0
2     +0.080, -0.002, 1 and 0       +0.255, +0.063, 1 and 0
3     +0.255, +0.063, 1 and 0       +0.143, +0.063, 1 and 0
===== ============================= =============================

The miss stayed on the same pin: the buf_8 cut the repeater's own output
slew to 0.257 ns, and the pin read 0.626 to 0.665 ns, since the wire of
some 650 um sets the slew by its own resistance (0.40 pF). Commit 3502cc5
gives such a net a second buf_8 at the column's other mouth, which drives
the macro pins from their own band, where repair can also buffer. Run 31
builds it.
