==============================================================
Run 44: clean build on a new machine, release 1.10
==============================================================

Run 44 repeats run 42 from commit 7e2a556, on a new machine whose build
folders start empty. Since 8f83b9a the floorplan check has bad inputs
for every guard (an empty ``SCAN_CHAINS`` setting now meets the
missing-setting guard, the check's only change), *Linnet-DEC interface*
states the rated clock pair, the edges of refused table commands, which
CTRL value a register read returns and which channels a table load goes
to when MUTE changes at the accepting edge, and the table words cut by
rst_fab_n, the records of runs 42 and 43 were added, and two tables that
docutils refused were repaired. No RTL, constraint or script that builds
the layouts changed.

1 What ran
==========

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 7e2a556 with an empty build folder, as one command with no step
by hand, with the locked limits beside the clone. It started at 18:09 and
ended at 22:01 with exit status 0, which the log's last line records
(partition GDS at 19:26, top GDS at 20:28, sign-off reports at 20:54 and
21:18, then the project checks). A CI run of the same commit ran beside it
from 18:19 and ended at 18:40 with exit status 0. Its lock check was not
applicable, since the locked limits were not beside that clone. A start of
the same command from 845dc50 was stopped in the partition's flow when
commit 7e2a556 replaced it. Its partition placement, on which the new bad
input first ran, equals run 44's byte for byte. No file of the clone was
changed: the figures that ``--record`` wrote to ``runs/signoff.csv`` and
the two layout pictures equal the committed ones byte for byte.

``signoff run --release`` ran at both levels, each with its own output
folder, from 21:32, beside the project checks of ``make signoff``. After
the run, ``make DESIGN=dec_channel handoff HANDOFF_RUN=44`` and ``make
floorplan-cases`` ran in the same clone.

2 The layouts repeat run 42
===========================

Run 42's databases are not on this machine, so the final databases were
not compared byte for byte. Every recorded sign-off figure of both levels
equals the committed figures of run 42, both layout pictures equal run
42's, and every project check gave run 42's figures (section 4). The
partition's first antenna reading flagged the one gate of the earlier
runs, and the second read clean:

.. code-block:: text

   antenna: FAIL, 6 antenna items in dec_channel
   antenna round 2: strict reading clean

The top read clean at the first reading.

3 Sign-off
==========

The recorded runs gave:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 642 s
   PASS  faults       39 of 39 items passed, 338 s
   SIGNOFF OPEN linnet_dec (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

The release runs, each with its own output folder, gave:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 866 s
   PASS  faults       39 of 39 items passed, 372 s
   SIGNOFF FAIL linnet_dec (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt

The top's mutant check gave 23 of 30 with the same seven survivors in
both runs, and the control draw 19 of 20 with 91 and 110 set aside and
111 surviving. Their proofs and set-aside analyses ended as follows.

======== ===================================================== ================ ================ ================================
Survivor Change                                                Proof, recorded  Proof, release   Set-aside analysis, both runs
======== ===================================================== ================ ================ ================================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound    empty log        did not finish (23.5 s, 23.7 s)
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset empty log        empty log        change in frame 24
21       clock gate test pin (SCE) stuck at 1                  empty log        empty log        change in frame 48
22       macro read enable high during a write                 empty log        empty log        change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          empty log        empty log        change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    empty log        empty log        did not finish (24.7 s, 24.1 s)
29       ``u_chan0.u_halfband.history`` never reset            empty log        empty log        change in frame 44
======== ===================================================== ================ ================ ================================

Survivors 21 and 23, whose proofs found the networks not equivalent in
every mutant run from run 36 to run 43 (runs 36 to 38 and 40 to 43), gave
no proof result this time: their proofs left empty logs, as did every
proof of the release run, which ran beside the project checks and the
partition's release run. The item stays under its ``tool:`` row. The
sign-off runs carry the open-items rows of 7e2a556, which name run 43 as
the last run of the check and run 42 for the faults check and the strict
antenna reading. The rows now name run 44 as well.

4 Project checks
================

Every project check passed, with the figures of run 42:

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
clock trees             Pass, largest skew 0.768 ns in the partition and 2.313 ns at the top
floorplan, partition    Pass: 52.9% and 51.2% routed, 47.9% and 46.3% placed
floorplan, top          Pass
macro count, top        Pass: 16 macros (limit 20)
internal checks         Pass in all 12 bench runs
table port proof        Pass
======================= ===================================================================

``make floorplan-cases`` with all 25 bad inputs of commit 7e2a556 on run
44's placed databases printed "failed as expected" for each, the top's
five and the new case for an empty ``SCAN_CHAINS`` setting among them.

``make DESIGN=dec_channel handoff HANDOFF_RUN=44`` ended with every check
passed, the partition's views reading the layout's boundary slacks within
1.6 ps (slow), 1.5 ps (typical) and 1.4 ps (fast) of 214 slacks, as in
runs 36, 38, 40 and 42.

5 What was not run
==================

The kit's extra DRC rules ran in the partition's recorded sign-off run
only, not in its release run, as in runs 38, 40 and 42. The density report
was not run, since the recorded figures and pictures equal run 38's, whose
densities it gave (run 38 record). The antenna stop was not reached, since
both levels read clean within their rounds.