=============================================================
Run 18: table load mask at the header, make signoff again
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit b95d125 with an empty build folder, as one command with no step
by hand, and the clone was not changed while it ran. It took 3 h 56 min
(21:31 to 01:27): the partition to GDS and views in 1 h 27 min, the top
in 1 h 1 min, sign-off 25 min at the partition and 19 min at the top, the
project's checks 41 min. ``signoff run --release`` ran at both levels with
their own output folders, the partition's while the top was built, and
``make DESIGN=dec_channel handoff HANDOFF_RUN=18`` built the hand-off
views.

Changes since run 17
====================

Two directed probes of the RTL against *Linnet-DEC interface* found one
fault in the RTL, one rule that the RTL breaks on an input that no test
needs, and outcomes that the document left unstated.

* A memory test that starts inside a TBL_LOAD packet sets every MUTE bit,
  and cfg_parser took the load mask from CTRL.MUTE at every word. The rest
  of a packet whose header found channel 0 alone muted then went to all
  four channels, and the rest of one whose header found none (LOAD_NONE)
  was written, or refused with TEST_REFUSED during the test. The interface
  (section 5.1) and the model keep the mask of the header. cfg_parser now
  holds it in ``load_mask_q`` (commit b95d125, the new RTL freeze). Bench
  run ``memory`` gained loads cut by a test after their first word pair,
  with channel 0 alone and with no channel muted at the header, the rest
  sent after the test and during it. The fault patch
  ``load_mask_per_word`` (the old parser) fails it (reply beat 2409, the
  readback of channel 1).
* After a ``bist_en`` pulse of one edge, a CTRL write accepted at the
  clk_fab edge before that side sees test mode takes effect at clk_dsp
  edge s+6, after the MUTE copies are released at t+4 = s+5, and leaves
  them clear while CTRL.MUTE reads 1111. With ``bist_en`` high at two edges
  or more (t no earlier than s+2) the command lands inside the window by
  the interface's own edge rules, and a sweep of the accept edge over 140
  offsets found no case at two, three, four or six edges. A one-edge pulse
  can carry no memory test command (section 8.2), so the interface now
  requires two edges at least (section 8.4), and the integration notes
  say so. The RTL is unchanged for it.
* Stated from the RTL: a test wholly inside a reset of rst_fab_n leaves
  STATUS.TABLES_LOST clear, so the host loads the tables again after such
  a reset (bench run ``reset_fab`` now gives this case, in commit 467290c,
  after this run); words of a packet cut by rst_fab_n are parsed as
  headers; rst_fab_n drops a waiting reply and a presented beat; SAT is set
  for a saturated sample that a full FIFO skips; ``fab_out_data`` keeps the
  last beat while ``fab_out_valid`` is low; ``scan_en`` and ``scan_mode``
  are held low in functional use; the decimation phase is reset
  asynchronously.

Flow scripts and constraints are those of run 17. The partition's RTL is
unchanged.

Partition
=========

The partition repeats run 17 exactly: 16,696 cells after synthesis, the
same ECO rounds (round 3 kept, setup +0.133 ns and hold +0.055 ns), 19,489
placed cells, 52.1% routed and 46.9% placed.

Top
===

Synthesis gave 8,217 cells (8,279 in run 17), and 13,142 were placed.
Global routing's antenna repair found 82 violations in its first pass and
ended at none. The ECO rounds read, in the flow's own mode (setup and hold
in ns, then pins over the slew and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -0.104, +0.115, 24 and 0      -0.797, +0.113, 26 and 0
2     -0.797, +0.113, 26 and 0      -0.209, +0.115, 17 and 0
3     -0.209, +0.115, 17 and 0      -0.092, +0.110, 17 and 0
===== ============================= =============================

Round 3 was kept. Each round's worst endpoint was ``u_chan0/scan_en``. The
flow's mode leaves ``scan_en`` free, so that shift paths get hold repair,
and so times it at the clk_dsp period, which neither sign-off mode does
(func holds it at 0, shift runs at 25 MHz). In run 17 that path stayed
above +0.29 ns. The rounds spent their setup repair on it, and the
figures above do not bound the sign-off timing below. The flow's mode
should time ``scan_en`` at the shift period; this is open.

Final timing
============

From ``make report-final``, one mode and corner a session, slack in ns. The
sign-off command read the same figures at both levels.

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
dec_channel func   +0.133       +0.220       +3.571       +0.055
dec_channel shift  +23.979      +0.220       +27.261      +0.055
linnet_dec  func   +0.324       +0.380       +3.066       +0.110
linnet_dec  shift  +2.599       +0.380       +6.272       +0.110
=========== ====== ============ ============ ============ ============

Sign-off
========

The two runs of ``make signoff`` (``--record``, figures in
``runs/signoff.csv``) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 631 s
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The release runs (``signoff run --release``, each with its own output
folder) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

================= ==========================================================================
Check             Result
================= ==========================================================================
partition         Pass: setup +0.133 ns, hold +0.055 ns (fast), IR 0.118%, DRC and LVS
                  with the extra rules, mutants 90% (27 of 30)
top               Pass: setup +0.324 ns, hold +0.110 ns (fast), clock slew 45.6 ps,
                  electrical, levels, LVS, DRC, antenna, IR 0.141%, equivalence, bench,
                  gatesim, crossings, macros, goals (die area 6,610,902 um2), 71,002 cells
                  over both levels (13,142 placed at the top)
top mutants       Open (tool: row): 23 of 30 and 95% in control logic, the same seven
                  survivors
================= ==========================================================================

Project checks
==============

``make signoff`` ended with an error, because one project check failed.
The strict antenna check found one net at the top:

.. code-block:: text

   antenna: linnet_dec, 6 items over the kit's limits, strict reading
     Ant.b_Metal5: ratio 200.5, limit 200
     ...
     Ant.b_TopMetal2: ratio 200.5, limit 200
   antenna: FAIL, 6 antenna items in linnet_dec

The two gates at (1,337.4, 1,566 to 1,568) are the input of ``input1382``,
the port buffer of ``fab_in_data[30]``, about 250 um below its north pin.
The cumulative ratio is 183.4 up to Metal3 and 200.47 up to TopMetal2. The
net has no diode, and the flow's antenna repair, on OpenROAD's own ratios,
found nothing to repair. Run 17's top, with the same scripts, had no item.
The fix, which needs a rebuild of the top, is a diode at each input port
buffer or a margin on the repair. Until then the item stands in
``signoff/pending`` as ``antenna_linnet_dec``. The sign-off command's
antenna check passes at both levels, and the strict check passes at the
partition.

The other checks pass: xprop on the RTL and the synthesized netlist (0
unknown of 653 samples); scan shift through both partition chains (2,946
flip-flops) and all ten chains of the top (13,342); flat timing in func and
shift at both corners (setup +0.018 ns, hold +0.018 ns on the kit's
Liberty, as in run 17); TopMetal2 spacing (0 faults); shared IR 0.258% on
VSS; the clock tree checks (largest skew 0.789 ns in the partition and
2.811 ns at the top against the partition pins, no pin over a slew limit);
the partition's utilization, 52.1% routed and 46.9% placed; the internal
checks in all twelve runs.

Hand-off
========

``make DESIGN=dec_channel handoff HANDOFF_RUN=18`` built the views from
these layouts and sign-off runs, and every check of its manifest passed:
the 33 tracked inputs of both runs match commit b95d125; the partition's
Liberty against the layout's own timing of 214 boundary slacks at each
corner (largest difference 2.2 ps, limit 20 ps); the LEF pins of both
levels (110 and 209 ports); both netlists identical to the sign-off runs'
exports; the SPEF corners. The top's layout carries the antenna item
above, which the hand-off does not check.
