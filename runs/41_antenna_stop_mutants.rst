=============================================================
Run 41: antenna round stops, and the top's mutants on run 40
=============================================================

Run 41 built no layout. It ran on run 40's build (clean clone of commit
63bbcb4, build folder of run 40), from two places: the sign-off
command's mutant check of the top again in run 40's clone, and the new
bad inputs of the partition's diode rounds (`make antenna-cases`) from
the working tree that became the commit of this record, with run 40's
build as ``WORK`` and a case folder of its own, so that run 40's build
was read and not changed.

1 Antenna rounds stop on a layout still flagged
===============================================

Up to this change a layout that the strict antenna reading still flagged
after the last diode round went on to fill and GDS with a message, and only
the project's antenna check failed on it afterwards (listed since the
run 23 record). The rounds now stop the flow there: ``make antenna-eco``
exits with an error, so ``eco-fill``, ``final`` and ``make signoff`` stop
before fill and GDS. A layout clean at any reading goes on as before, so a
build whose rounds end clean is unchanged by it.

``make antenna-cases`` (partition level, after the flow) gives four bad
inputs to the rounds, each in its own folder under the case folder:

- three reports in the strict reading's format, written by
  ``tests/cases/antenna_reports.tcl`` from the partition's routed database
  (not kept in the repository): one item with no gate polygon, one gate
  polygon over an SRAM macro, where no standard cell lies, and one over a
  tie cell, which has no input for a diode. The diode round
  (``flow/antenna_eco.tcl``) must stop with FLW-0942, FLW-0943 and
  FLW-0944 and write no layout;
- the routed layout that the build's first diode round was given
  (``5_2_route_antenna1_in.odb``), read again with no round allowed
  (``ANTENNA_ROUNDS=0``), which must read as flagged and stop with the
  still-flagged line.

The target fails when a case passes, misses its line, or lacks its input.
On run 40's build:

.. code-block:: text

   antenna_no_gate: failed as expected (FLW-0942)
   antenna_macro: failed as expected (FLW-0943)
   antenna_tie: failed as expected (FLW-0944)
   antenna: dec_channel, 6 items over the kit's limits, strict reading
     Ant.b_Metal5: ratio 200.7, limit 200   (twice, and twice each on TopMetal1 and TopMetal2)
   antenna: FAIL, 6 antenna items in dec_channel
   antenna round 1: still flagged after 0 rounds of diodes; no fill and no GDS
   antenna_still_flagged: failed as expected

The flagged reading is the one that run 40's first round served
(``bist_wen`` at the input of ``hold2465``, ratio 200.7). The macro case
put its polygon at the centre of ``g_branch[0].u_table.u_macro`` and the
tie case on a tie cell of the partition's test registers. The whole
target took about six minutes at 8 threads.

Not exercised by any bad input: the round's stop on routing violations
left after its reroute (FLW-0946), and the cases that the rounds pass over
without a message (run 23 record). The top's rounds run the same target
code; their cases were not run at the top, whose layout in run 40 read
clean at the first reading, so no flagged top layout was at hand.

2 Top mutants with sign-off 1.6d
================================

``signoff run signoff/linnet_dec.toml --only mutants`` in run 40's clone,
with its own output folder, gave the same result as runs 12 to 40:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   note: control: set aside by rule, without proof, and redrawn: 91, 110

======== ===================================================== ============================ =========================
Survivor Change                                                Proof                        Set-aside analysis
======== ===================================================== ============================ =========================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound, no difference did not finish (23.8 s)
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset 8-frame bound, no difference change in frame 24
21       clock gate test pin (SCE) stuck at 1                  not equivalent, frame 0      change in frame 48
22       macro read enable high during a write                 8-frame bound, no difference change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          not equivalent, frame 0      change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    empty log                    did not finish (24.0 s)
29       ``u_chan0.u_halfband.history`` never reset            8-frame bound, no difference change in frame 44
======== ===================================================== ============================ =========================

The item stays under its ``tool:`` row, which now names this run.
