=============================================================
Run 24: make signoff of the top flow's new stages
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 3ffd6eb with an empty build folder, as one command with no step
by hand, and the clone was not changed while it ran. It took 4 h 10 min
(16:05 to 20:15): the partition to GDS in 1 h 26 min, its views and
reports in 2 min, the top to GDS in 1 h 7 min and its reports in 2 min,
sign-off 30 min at the partition and 18 min at the top, the project's
checks 44 min. ``signoff run --release`` ran at both levels with their own output folders, the
partition's while the top was built and the top's once the top's recorded
run had ended, and ``make DESIGN=dec_channel handoff HANDOFF_RUN=24`` built
the hand-off views. Run 25 ran beside it on the same machine.

Changes since run 23
====================

Run 23 built the top on run 19's partition, and release 1.4 took its
partition from run 19, so no single ``make signoff`` had built the flow of
release 1.4. Commit 3ffd6eb adds to it the guards of the antenna rounds and
the port clock step: a diode on every routed input of a flagged cell, clock
nets included, a stop on a cell without a routed input and on routing
violations after a reroute, the slack before and after each reroute in the
round's report, clock buffers that drive a port kept, and each removal of a
buffer left without loads logged. RTL and constraints are those of run 23.

Result
======

Both final netlists are identical to the releases' (``final.v`` of the
partition equal to run 19's, of the top equal to run 23's), and the figures
repeat those runs. The partition came to 16,696 cells after synthesis and
19,489 placed, with ECO round 3 kept (setup +0.133 ns, hold +0.055 ns). At
the top the port clock step made run 23's one move (``clkbuf_5_21_0`` fed
from the net of ``clkbuf_2_2_2``, worst port register of clk_dsp from
0.621 to 0.100 ns from the mean on placement estimates), the ECO rounds
read as in run 23 and round 2 was kept, and the strict antenna reading of
the kept layout was clean at the first reading, so no diode was placed and
none of the new guards acted. 13,151 cells were placed at the top.

Final timing
============

From ``make report-final``, one mode and corner a session, slack in ns.

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
dec_channel func   +0.133       +0.220       +3.571       +0.055
dec_channel shift  +23.979      +0.220       +27.261      +0.055
linnet_dec  func   +0.231       +0.229       +3.038       +0.068
linnet_dec  shift  +2.701       +0.229       +6.330       +0.068
=========== ====== ============ ============ ============ ============

Sign-off
========

The two runs of ``make signoff`` (``--record``, figures in
``runs/signoff.csv``) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        42 of 42 items passed, 79 s
   PASS  clocks       10 of 10 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  lvs          10 of 10 items passed, 573 s
   PASS  drc          3 of 3 items passed, 1811 s
   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  electrical   19 of 19 items passed, 111 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 201 s
   OPEN  mutants      1 of 2 items passed, 591 s
   PASS  lvs          10 of 10 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1074 s
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's mutants are the same seven survivors as in runs 12 to 23
(survivors 4, 19, 21, 22, 23, 28 and 29 of the draw, and 110 in control
logic), tried again with sign-off 1.6d: 23 of 30 (76.7%) and 19 of 20 in
control logic (95%).

The release runs (``signoff run --release``, each with its own output
folder) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release run started once the recorded run had written its
figures, so its record check compared its figures with those just recorded
and passed (in run 19 it had started too early and failed on that check).
The partition's release run ran before the recorded run, so its record
check compared its figures with those committed from runs 19 and 23, which
are the same. The release runs left out the kit's extra DRC rules, which the
command runs only below 10,000 cells in a release run; the partition's
recorded run ran them.

================= ==========================================================================
Check             Result
================= ==========================================================================
partition         Pass: setup +0.133 ns, hold +0.055 ns (fast), IR 0.118%, power 61.70 mW,
                  DRC and LVS with the extra rules, mutants 90% (27 of 30)
top               Pass: setup +0.231 ns, hold +0.068 ns (fast), port skew 0.242 ns (clk_dsp)
                  and 0.118 ns (clk_fab), electrical, levels, LVS, DRC, antenna, IR 0.144%,
                  equivalence, bench, gatesim, crossings, macros, goals (die area 6,610,902
                  um2), 71,002 cells over both levels (13,151 placed at the top)
top mutants       Open (tool: row): 23 of 30 and 95% in control logic, the same seven
                  survivors
================= ==========================================================================

Project checks
==============

``make signoff`` ended without an error, and every project check of commit
3ffd6eb passed: xprop on the RTL and the synthesized netlist (0 unknown of
653 samples); scan shift through both partition chains (2,946 flip-flops)
and all ten chains of the top (13,342); flat timing in func and shift at
both corners (setup +0.018 ns, hold +0.019 ns, on the kit's Liberty);
TopMetal2 spacing (0 faults); the strict antenna reading (0 items at either
level); shared IR 0.262% on VSS and 0.241% on VDD; the clock tree checks
(largest skew 0.789 ns in the partition and 2.397 ns at the top against the
partition pins; worst clock slew 0.542 ns and 0.394 ns at slow, reported
only, since the constraints set no clock slew limit); the partition's utilization over
its rows, 52.1% routed and 46.9% placed; the internal checks in all twelve
runs.

The floorplan check of the later commit 1cb5764 also reads the utilization
over the core less the macros and their halos, and fails this partition on
it (run 25 record):

.. code-block:: text

   utilization 52.1% routed over the rows (19489 cells, 360026 um2 over 691504 um2, final.odb)
   utilization 50.4% routed over the core less the macros and their halos (360026 um2 over 714040 um2)
   FAIL routed utilization 50.4% over the core less the macros and their halos outside 51% to 53%

Hand-off
========

``make DESIGN=dec_channel handoff HANDOFF_RUN=24`` built the views from
these layouts and sign-off runs, and every check of its manifest passed:
the 33 tracked inputs of both runs match commit 3ffd6eb; the partition's
Liberty against the layout's own timing of 214 boundary slacks at each
corner (largest difference 2.2 ps, limit 20 ps); the LEF pins of both
levels (110 and 209 ports); both netlists identical to the sign-off runs'
exports. Its manifest said that the top's power and IR figures count
nothing inside the partitions, while the sign-off command counts each
partition as a block at its own sign-off power (61.70 mW). The manifest's
note is corrected for later hand-offs (commit 04cb912).
