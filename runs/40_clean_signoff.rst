==============================================================
Run 40: clean build with the faults check, release 1.8
==============================================================

Run 40 repeats run 38 from commit 63bbcb4, whose top configuration lists
the 39 fault entries of run 39. It is the first full sign-off run in which
the command's faults check runs inside ``make signoff``.

1 What ran
==========

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 63bbcb4 with an empty build folder, as one command with no step
by hand, with the locked limits beside the clone. It started at 00:40 and
ended at 02:41 with exit status 0, which the log's last line records
(partition GDS at 01:13, top GDS at 01:47, sign-off runs by 02:13, then
the project checks). No file of the clone was changed. The figures that
``--record`` wrote to ``runs/signoff.csv`` and the two layout pictures
equal the committed ones byte for byte. ``signoff run --release`` ran at
both levels after the recorded sign-off runs, while the project checks of
``make signoff`` were still running, each with its own output folder.
``make DESIGN=dec_channel handoff HANDOFF_RUN=40`` built the hand-off
after the run.

2 The layouts repeat runs 36 and 38
===================================

Between commits 8955365 and 63bbcb4 no RTL, constraint or flow script
changed. The final databases and netlists of both levels equal run 38's
byte for byte, and so run 36's. The ECO rounds and antenna rounds printed
the same lines as in run 38 (run 38 record), and every figure of both
sign-off reports equals run 38's but the run times, and the top's faults
check now passes where run 38 had nothing for it to judge. The figures, the
worst paths and the causes recorded for run 36 therefore hold for run 40
(run 36 record).

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 347 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  faults       39 of 39 items passed, 232 s
   SIGNOFF OPEN linnet_dec (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

The release runs, each with its own output folder, gave:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 452 s
   PASS  faults       39 of 39 items passed, 196 s
   SIGNOFF FAIL linnet_dec (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt

The top passes one check more than in run 38, the faults check, which
had nothing to judge there. The partition's configuration lists no fault.

The top's mutant check, the retry of its ``tool:`` row with sign-off
1.6d, gave the same seven survivors in both runs, and their proofs and
set-aside analyses ended alike in both:

======== ===================================================== ============================ =======================
Survivor Change                                                Proof                        Set-aside analysis
======== ===================================================== ============================ =======================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound, no difference did not finish
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset 8-frame bound, no difference change in frame 99
21       clock gate test pin (SCE) stuck at 1                  not equivalent, frame 0      change in frame 48
22       macro read enable high during a write                 not equivalent, frame 12     change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          not equivalent, frame 0      change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    8-frame bound, no difference did not finish
29       ``u_chan0.u_halfband.history`` never reset            8-frame bound, no difference change in frame 44
======== ===================================================== ============================ =======================

The item stays under its ``tool:`` row. The sign-off runs of run 40 carry
the open-items row of commit 63bbcb4, which still names run 38 as the
last retry.

4 Project checks
================

Every project check passed, with the figures of run 38:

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

Commit 7600750, made while the run was in progress and not part of it,
changed the floorplan check's keep-out rule to test each wire segment. On
the new keep-out bad input the check of 63bbcb4 printed every expected
line but the one for ``fab_out_data[62]``, a Metal3 wire that crosses the
keep-out with both its ends outside. The commit also added bad inputs for
rules that had none, and a later commit added the last five (side
columns, chain forks, the partitions' south gap, their clearance below the
keep-out and the partition scan outputs). The changed check passed on run
40's final layouts at both levels, and ``make floorplan-cases`` with all
17 bad inputs on run 40's placed databases printed "failed as expected"
for each, the top's four among them. The check's guards against a missing
setting, pin, row, macro, supply pin or database have no bad input of
their own.

``make DESIGN=dec_channel handoff HANDOFF_RUN=40`` ended with every check
passed, the partition's views reading the layout's boundary slacks within
1.6 ps (slow), 1.5 ps (typical) and 1.4 ps (fast) of 214 slacks, as in
runs 36 and 38.

5 What was not run
==================

The kit's extra DRC rules ran in the partition's recorded sign-off run
only, as in run 38. The density report was not run, since the layouts
equal run 38's, whose densities it gave (run 38 record). ``make
signoff`` ran the floorplan check of 63bbcb4, before the keep-out change.
