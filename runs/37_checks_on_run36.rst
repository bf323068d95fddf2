==========================================================
Run 37: mutants again, fault patches and density on run 36
==========================================================

Run 37 built no layout. It ran checks on run 36's layouts and RTL, from
clean clones with run 36's build folder linked as ``build``: the top's
mutant check again with sign-off 1.6d (clone of 2ca5020), the new fault
patch check, the top's floorplan check and the top's macro count (clone
of 424c74a), and the sign-off command's DRC check with the kit's density
rules added, run directly with the configurations that commit 8955365
then committed.

1 Top mutants
=============

``signoff run signoff/linnet_dec.toml --only mutants`` with its own output
folder gave the same result as runs 12 to 36:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 239 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   note: control: set aside by rule, without proof, and redrawn: 91, 110.

The proofs of the seven survivors and the command's set-aside analyses
ended as follows. A proof has 20 s of CPU and a set-aside analysis 28 s at
the top.

======== ===================================================== ============================ =======================
Survivor Change                                                Proof                        Set-aside analysis
======== ===================================================== ============================ =======================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound, no difference did not finish (25.6 s)
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset 8-frame bound, no difference change in frame 99
21       clock gate test pin (SCE) stuck at 1                  not equivalent, frame 0      change in frame 48
22       macro read enable high during a write                 8-frame bound, no difference change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          not equivalent, frame 0      change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    8-frame bound, no difference did not finish (24.7 s)
29       ``u_chan0.u_halfband.history`` never reset            8-frame bound, no difference change in frame 44
======== ===================================================== ============================ =======================

In run 36's recorded run the proofs of 19 and 28 had left empty logs, and
in its release run the proof of 22 had found the networks not equivalent,
so the proof endings vary between runs on the same inputs. The set-aside
analyses ended the same way in all three, with survivor 19's change in
frame 24 in run 36's recorded run and in frame 99 in the other two. The item stays under its ``tool:`` row.

2 Fault patches
===============

``make check-faults`` (commit 424c74a) applies each patch of the fault
table to its own copy, runs the copy's testbench with the internal checks
bound, and fails unless every bench run and check named beside the patch
fails. Three patches were added for the survivors that had none: the
macro read data register and the halfband tap product sum kept through
``rst_n``, and the clock gate's test pin tied high. Each patch changes the
module, so it acts on every instance, where the mutant changes one.

.. code-block:: text

   fault internal_centre_reset_lost: caught by reset_value (runs failed: 5 of 12)
   fault internal_read_data_reset_lost: caught by reset_value (runs failed: 5 of 12)
   fault internal_product_sum_reset_lost: caught by reset_value (runs failed: 5 of 12)
   fault internal_history_reset_lost: caught by reset_value (runs failed: 5 of 12)
   fault internal_gate_always_open: caught by clock_gate_closed (runs failed: 12 of 12)
   fault internal_gate_test_pin_high: caught by clock_gate_closed (runs failed: 12 of 12)
   fault internal_read_during_write: caught by read_during_write (runs failed: 12 of 12)
   faults: PASS, 35 of 35 patches caught

The whole check took 3 minutes at three cases of four threads. The
table's line for ``internal_bist_select_ungated.patch`` had named
``bist_en_guard``, which does not fail on that patch. Bench run ``memory``
(``bist_fail ffff, expected 0000``) and ``bist_select_outside`` fail, and
the line now names them. ``make faults-case`` gave the check a patch that
changes a comment only, and the check reported it as not caught (``every
run passed on the patched copy``).

The script was withdrawn after run 38 (commit 9c53784). The sign-off
command's faults check plants a project's fault patches in copies of the
project, so the script repeated a check that the command makes, and it
had also accepted a table line that names no run or check. The patches
are now ``[[fault]]`` entries of the top's configuration (run 39 record).

3 Top floorplan and macro count
===============================

Run 36 had run the partition's floorplan check only. On run 36's top the
top's check passed: partitions 40 um from the south edge in channel order,
channels of 24.96 um, partition 3 ending below the keep-out by more than
60 um, nothing below TopMetal2 inside the keep-out, 60 supply pin shapes
on TopMetal2, and the top's two scan chains (1,252 and 306 flip-flops).
``make DESIGN=linnet_dec check-macros`` counted 16
RM_IHPSG13_1P_256x64_c2_bm_bist over the top's and the partition's
netlists (limit 20). Both are now project checks of ``make signoff``.

4 Density
=========

Neither level carries fill, and no sign-off run had read the kit's density
rules. The kit's fill scripts for Activ and GatPoly, Metal1 to Metal5 and
TopMetal1 and TopMetal2 fill only inside the hole of the seal ring
(EdgeSeal), so they put nothing into a block without one. The flow's own
metal fill stage is not enabled, so neither level carries fill, and fill
is left to the chip. The sign-off command's DRC check ran with the
density rules on each level as built (the check that ``make
density-report`` now runs). The partition's run (main rules, the extra
rules left out) took 332 s. The top's densities include its four
partitions:

========== ============ ============ ==========
Layer      dec_channel  linnet_dec   Minimum
========== ============ ============ ==========
Activ      32.52%       27.51%       35%
GatPoly    18.54%       17.66%       15%
Metal1     29.97%       23.72%       35%
Metal2     19.37%       14.00%       35%
Metal3     20.82%       16.19%       35%
Metal4     19.44%       13.48%       35%
Metal5     11.75%       9.36%        35%
TopMetal1  6.03%        5.64%        25%
TopMetal2  0.00%        16.41%       25%
========== ============ ============ ==========

At the partition the DRC check failed 12 of its 15 items: the global
minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the
800 um window minimum of Metal2 to Metal5 (six windows each). At the top
(2,002 s, the extra rules left out as in its sign-off) it failed 14 of 17:
the same global minimums, the window minimum of Activ (5 windows), of
Metal1 (17) and of Metal2 to Metal5 (36 each). At both levels the other
three items (the GDS held to the database, and the main deck's run)
passed, and no maximum was exceeded.

5 What was not run
==================

No layout was built or changed, and the sign-off runs of run 36 stand.
The fault check reads the RTL only. No one-instance form of the seven
survivors' faults was run; each patch changes its module. The density report is not part of
``make signoff`` and is expected to fail until the chip adds fill.
