==============================================================
Run 42: clean build with the antenna stop, release 1.9
==============================================================

Run 42 repeats run 40 from commit 8f83b9a. Since 63bbcb4 the flow stops
on a layout still flagged after the last antenna round (run 41 record),
the floorplan check reads the keep-out by wire segment and has bad inputs
for its rules and most of its guards, and the open-items list has a
project row for the strict antenna reading.

1 What ran
==========

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 8f83b9a with an empty build folder, as one command with no step
by hand, with the locked limits beside the clone. It started at 04:36 and
ended at 07:03 with exit status 0, which the log's last line records
(partition GDS at 05:19, top GDS at 05:56, sign-off reports at 06:11 and
06:29, then the project checks). A CI run of the same commit was started
beside it and ended 13 minutes later, and the run took 25 minutes longer
than run 40. No
file of the clone was changed: the figures that ``--record`` wrote to
``runs/signoff.csv`` and the two layout pictures equal the committed ones
byte for byte. ``signoff run --release`` ran at both levels after the run,
each with its own output folder, beside ``make DESIGN=dec_channel handoff
HANDOFF_RUN=42``.

2 The layouts repeat runs 36, 38 and 40
=======================================

No RTL or constraint changed since 63bbcb4, and the flow changed only in
the stop after the antenna rounds, which a clean reading does not reach.
The final databases of both levels equal run 40's byte for byte, and so
those of runs 36 and 38. The partition's first antenna reading flagged the
one gate of the earlier runs, and the second read clean:

.. code-block:: text

   antenna: FAIL, 6 antenna items in dec_channel
   antenna round 2: strict reading clean

The top read clean at the first reading. The ECO rounds kept round 1 at
both levels, as in run 40. Every figure of both sign-off reports equals
run 40's but the simulation time.

3 Sign-off
==========

The recorded runs gave:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 440 s
   PASS  faults       39 of 39 items passed, 288 s
   SIGNOFF OPEN linnet_dec (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

The release runs, each with its own output folder, gave:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 484 s
   PASS  faults       39 of 39 items passed, 260 s
   SIGNOFF FAIL linnet_dec (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt

The top's mutant check gave the same seven survivors in both runs. Their
proofs and set-aside analyses ended as follows.

======== ===================================================== ============================== =======================
Survivor Change                                                Proof, recorded and release    Set-aside analysis
======== ===================================================== ============================== =======================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound in both          did not finish
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset 8-frame bound in both          change in frame 99
21       clock gate test pin (SCE) stuck at 1                  not equivalent, frame 0, both  change in frame 48
22       macro read enable high during a write                 8-frame bound in both          change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          not equivalent, frame 0, both  change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    8-frame bound in both          did not finish
29       ``u_chan0.u_halfband.history`` never reset            empty log, then 8-frame bound  change in frame 44
======== ===================================================== ============================== =======================

The item stays under its ``tool:`` row. The sign-off runs carry the
open-items rows of 8f83b9a, which name run 41 as the last retry.

4 Project checks
================

Every project check passed, with the figures of run 40:

======================= ===================================================================
Check                   Result
======================= ===================================================================
xprop                   Pass on the RTL and the synthesized netlists, 0 unknown of 653 samples
scan shift              Pass: the partition's 2 chains (2,958 flip-flops) and the top's 10
                        (13,390)
flat timing             Pass in func and shift at slow and fast: setup +0.054 ns, hold +0.012
                        ns (kit Liberty)
TopMetal2 spacing       Pass, 0 of the 60 TopMetal2 shapes wider than 5 um
strict antenna          Pass, 0 items at both levels
shared IR               Pass, 0.319% on VSS (3% allowed)
clock trees             Pass; largest skew 0.768 ns in the partition and 2.313 ns at the top
floorplan, partition    Pass: 52.9% and 51.2% routed, 47.9% and 46.3% placed
floorplan, top          Pass
macro count, top        Pass: 16 macros (limit 20)
internal checks         Pass in all 12 bench runs
table port proof        Pass
======================= ===================================================================

``make floorplan-cases`` with all 22 bad inputs of commit 8f83b9a on run
42's placed databases printed "failed as expected" for each, the top's
five among them. The guards against a missing ``SCAN_CHAINS`` setting, a
core with no area outside the macros and a design without rules have no
bad input.

``make DESIGN=dec_channel handoff HANDOFF_RUN=42`` ended with every check
passed, the partition's views reading the layout's boundary slacks within
1.6 ps (slow), 1.5 ps (typical) and 1.4 ps (fast) of 214 slacks, as in
runs 36, 38 and 40.

5 What was not run
==================

The kit's extra DRC rules ran in the partition's recorded sign-off run
only, as in runs 38 and 40. The density report was not run, since the
layouts equal run 38's, whose densities it gave (run 38 record). The
antenna stop was not reached, since both levels read clean within their
rounds.
