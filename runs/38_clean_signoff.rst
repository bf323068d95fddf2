==============================================================
Run 38: clean build with every project check, release 1.7
==============================================================

Run 38 repeats run 36 from a later commit, whose ``make signoff`` also
runs the checks that run 37 added: the fault patch check, the top's
floorplan check and the top's macro count.

1 What ran
==========

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 8955365 with an empty build folder, as one command with no step
by hand, with the locked limits beside the clone. It started at 19:39 and
ended at 21:46 with exit status 0, which the log's last line records
(partition GDS at 20:17, top GDS at 20:51, sign-off runs by 21:15, then
the project checks). No file of the clone was changed: the figures that
``--record`` wrote to ``runs/signoff.csv`` and the two layout pictures
equal run 36's byte for byte. ``signoff run --release`` ran at both levels
afterwards, each with its own output folder, ``make DESIGN=dec_channel
handoff HANDOFF_RUN=38`` built the hand-off, and ``make density-report``
ran at both levels.

2 The layouts repeat run 36
===========================

Between commits 2ca5020 and 8955365 no RTL, constraint or flow script
changed (the Makefile gained check and report targets only), and the flow
runs at a fixed thread count. The final databases, netlists, views and
pictures of both levels equal run 36's byte for byte. The GDS files differ
from run 36's only in their time stamps, so the sign-off runs record other
GDS hashes. Every figure of both sign-off reports equals run 36's but the
simulation times. The ECO rounds read as in run 36, first the partition's,
then the top's:

.. code-block:: text

   eco_pick: round 0 setup -0.719 hold 0.029 slew 0 capacitance 0 branch 0
   eco_pick: round 1 setup 0.249 hold 0.032 slew 0 capacitance 0 branch 0
   eco_pick: round 2 setup 0.249 hold 0.032 slew 0 capacitance 0 branch 0
   eco_pick: round 3 setup 0.249 hold 0.032 slew 0 capacitance 0 branch 0
   eco_pick: round 1 kept
   antenna round 2: strict reading clean

   eco_pick: round 0 setup 0.084 hold 0.125 slew 20 capacitance 0 branch 0
   eco_pick: round 1 setup 0.225 hold 0.125 slew 13 capacitance 0 branch 0
   eco_pick: round 2 setup -0.019 hold 0.125 slew 7 capacitance 0 branch 0
   eco_pick: round 3 setup -0.010 hold 0.124 slew 4 capacitance 0 branch 0
   eco_pick: round 1 kept
   antenna round 1: strict reading clean

The figures, the worst paths and the causes recorded for run 36 therefore
hold for run 38 (run 36 record).

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 355 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The release runs, each with its own output folder, gave the same
verdicts as run 36's:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 569 s
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's mutant check gave the same seven survivors in both runs. In the
recorded run the proofs of 4, 19, 28 and 29 stopped after the 8-frame
bound, and those of 21, 22 (in frame 12) and 23 found the networks not
equivalent. In the release run those of 4, 19, 22 and 28 stopped after
the bound, those of 21 and 23 found the networks not equivalent, and that
of 29 left an empty log. In both, the set-aside analysis found a change
beyond the classes that it sets aside for 19, 21, 22, 23 and 29, and did
not finish for 4 and 28, as in runs 36 and 37.

4 Project checks
================

Every project check passed:

======================= ===================================================================
Check                   Result
======================= ===================================================================
xprop                   Pass on the RTL and the synthesized netlists, 0 unknown of 653 samples
scan shift              Pass: the partition's 2 chains (2,958 flip-flops) and the top's 10
                        (13,390)
flat timing             Pass in func and shift at slow and fast: setup +0.054 ns, hold +0.012
                        ns (kit Liberty)
TopMetal2 spacing       Pass. TM2.bR does not apply, because none of the 60 TopMetal2 shapes
                        is wider than 5 um
strict antenna          Pass, 0 items at both levels
shared IR               Pass, 0.319% on VSS (3% allowed)
clock trees             Pass; largest skew 0.768 ns in the partition and 2.313 ns at the top
floorplan, partition    Pass: 52.9% and 51.2% routed, 47.9% and 46.3% placed
floorplan, top          Pass: channels of 24.96 um, keep-out, partition order, chains
macro count, top        Pass: 16 RM_IHPSG13_1P_256x64_c2_bm_bist (limit 20)
internal checks         Pass in all 12 bench runs
fault patches           Pass, 35 of 35 patches caught (``checks/faults.sh``, withdrawn
                        after this run, see below)
table port proof        Pass
======================= ===================================================================

The xprop run, the internal checks, the fault patches and the table port
proof read the RTL or the synthesized netlists, not the layouts.

The fault patch script repeated a check that the sign-off command makes:
its faults check plants a project's fault patches, listed as ``[[fault]]``
entries, in copies of the project. Both sign-off runs of run 38 report it
as not applicable, since commit 8955365 lists no entry. Commit 9c53784
withdraws the script and lists the 35 patches as 38 entries of the top's
configuration. Run 39 ran that check on this run's build (run 39 record).
The script had also accepted a table line that names no run or check, and
then counted any failing run as a catch.

The sign-off runs of run 38 carry the open-items row of commit 8955365,
whose wording was corrected afterwards (runs 36 and 37 records).

``make DESIGN=dec_channel handoff HANDOFF_RUN=38`` ended with every check
passed, the partition's views reading the layout's boundary slacks within
1.6 ps (slow), 1.5 ps (typical) and 1.4 ps (fast) of 214 slacks, as in run
36.

``make density-report`` failed at both levels on the minimum densities,
as it must without fill, and repeated run 37's figures to the digit: 12 of
15 items failed at the partition (462 s) and 14 of 17 at the top (1,791
s).

5 What was not run
==================

The kit's extra DRC rules ran in the partition's recorded sign-off run
only, not at the top and not in the release runs, which leave them out
above 10,000 cells. The density report is not part of ``make signoff``.
The command's faults check did not run in run 38.
