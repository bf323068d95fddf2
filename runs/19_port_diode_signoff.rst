=============================================================
Run 19: diodes at the top's input ports, make signoff again
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit b72320c with an empty build folder, as one command with no step
by hand, and the clone was not changed while it ran. It took 4 h 31 min
(01:57 to 06:28): the partition to GDS and views in 1 h 36 min, the top
in 1 h 12 min, sign-off 28 min at the partition and 24 min at the top, the
project's checks 51 min. ``signoff run --release`` ran at both levels with
their own output folders, the partition's while the top was built, and
``make DESIGN=dec_channel handoff HANDOFF_RUN=19`` built the hand-off
views.

Changes since run 18
====================

Run 18's top left one net over the antenna limit in the project's strict
reading of the kit's deck: ``fab_in_data[30]`` from its north pin to its
port buffer, about 250 um with no diffusion, at a ratio of 200.47 against
200. The top's pre-route step, which puts a diode beside each partition
input and beside each gate that a partition output drives, now also puts
one beside each gate that a top input signal port drives (117 diodes in
this run; the clock ports are left to the tree builder). This is the only
change to the flow. RTL, constraints and the partition's flow are those of
run 18.

Partition
=========

The partition repeats run 18 exactly: 16,696 cells after synthesis, the
same ECO rounds (round 3 kept, setup +0.133 ns and hold +0.055 ns), 52.1%
routed and 46.9% placed, and the same sign-off figures.

Top
===

Synthesis gave 8,217 cells, as in run 18, and 13,296 were placed (13,142
in run 18), of which 428 diodes at the partition boundaries and 117 at the
input ports were placed before global routing. Global routing's antenna
repair found 52 violations in its first pass (82 in run 18), inserted 79
diodes and ended at none. The ECO rounds read, in the flow's own mode
(setup and hold in ns, then pins over the slew and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.064, +0.099, 38 and 0      +0.122, +0.102, 23 and 0
2     +0.122, +0.102, 23 and 0      +0.115, +0.094, 32 and 0
3     +0.115, +0.094, 32 and 0      +0.110, +0.095, 23 and 0
===== ============================= =============================

Round 1 was kept. Its worst endpoint in the flow's mode was again
``u_chan0/scan_en``, timed at the clk_dsp period, which neither sign-off
mode does. It stayed positive this time, so the rounds made few changes,
but the flow's mode still does not time ``scan_en`` at the shift period
(open, as in run 18).

Final timing
============

From ``make report-final``, one mode and corner a session, slack in ns. The
sign-off command read the same figures at both levels.

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
dec_channel func   +0.133       +0.220       +3.571       +0.055
dec_channel shift  +23.979      +0.220       +27.261      +0.055
linnet_dec  func   +0.204       +0.396       +3.071       +0.102
linnet_dec  shift  +3.007       +0.396       +6.416       +0.102
=========== ====== ============ ============ ============ ============

The top's worst setup path runs from ``u_fifo_ctrl.wr_gray_q[1]`` to a word
register of FIFO 2 (+0.204 ns, against +0.324 ns on the readback path in
run 18), and its worst hold path is a shift path between two words of FIFO
2 (+0.102 ns at the fast corner).

Sign-off
========

The two runs of ``make signoff`` (``--record``, figures in
``runs/signoff.csv``) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 843 s
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's mutants are the same seven survivors as in run 18 (survivors 4,
19, 21, 22, 23, 28 and 29 of the draw, and 110 in control logic), tried
again with sign-off 1.6d.

The release runs (``signoff run --release``, each with its own output
folder) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's first release run started while ``make signoff`` was still
signing off the top, before it had written this run's figures, so its
record check compared them with run 18's and failed (786 excepted
endpoints against 782). It was run again once the figures were written,
with the result above.

================= ==========================================================================
Check             Result
================= ==========================================================================
partition         Pass: setup +0.133 ns, hold +0.055 ns (fast), IR 0.118%, DRC and LVS
                  with the extra rules, mutants 90% (27 of 30)
top               Pass: setup +0.204 ns, hold +0.102 ns (fast), clock slew 41.6 ps,
                  electrical, levels, LVS, DRC, antenna, IR 0.141%, equivalence, bench,
                  gatesim, crossings, macros, goals (die area 6,610,902 um2), 71,002 cells
                  over both levels (13,296 placed at the top)
top mutants       Open (tool: row): 23 of 30 and 95% in control logic, the same seven
                  survivors
================= ==========================================================================

Project checks
==============

``make signoff`` ended without an error, and every project check passed.
The strict antenna check finds no item at either level:

.. code-block:: text

   antenna: linnet_dec, 0 items over the kit's limits, strict reading
   antenna: PASS, linnet_dec

The other checks gave: xprop on the RTL and the synthesized netlist (0
unknown of 653 samples); scan shift through both partition chains (2,946
flip-flops) and all ten chains of the top (13,342; chain lengths 1,473 in
each partition chain, 1,252 and 306 at the top, as in run 18); flat timing
in func and shift at both corners (setup +0.018 ns, hold +0.018 ns on the
kit's Liberty, as in runs 17 and 18); TopMetal2 spacing (0 faults); shared
IR 0.258% on VSS and 0.241% on VDD; the clock tree checks (largest skew
0.789 ns in the partition and 2.743 ns at the top against the partition
pins, no pin over a slew limit); the partition's utilization, 52.1% routed
and 46.9% placed; the internal checks in all twelve runs.

Hand-off
========

``make DESIGN=dec_channel handoff HANDOFF_RUN=19`` built the views from
these layouts and sign-off runs, and every check of its manifest passed:
the 33 tracked inputs of both runs match commit b72320c; the partition's
Liberty against the layout's own timing of 214 boundary slacks at each
corner (largest difference 2.2 ps, limit 20 ps); the LEF pins of both
levels (110 and 209 ports); both netlists identical to the sign-off runs'
exports; the SPEF corners.
