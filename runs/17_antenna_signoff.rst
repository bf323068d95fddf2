=========================================================
Run 17: partition input gate areas, make signoff again
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 2cc0c86 with an empty build folder, as one command with no step
by hand, and the clone was not changed while it ran. It took 3 h 54 min
(16:24 to 20:18): the partition to GDS and views in 1 h 26 min, the top
in 53 min, sign-off 32 min at the partition and 18 min at the top, the
project's checks 45 min, of which the antenna check took 8 min at the
partition and 20 min at the top. ``signoff run --release`` then ran at both
levels with their own output folders, and ``make DESIGN=dec_channel
handoff HANDOFF_RUN=17`` built the hand-off views.

Finding on run 16
=================

The kit's antenna deck, read strictly, counts a diode only where the net
of a metal step reaches it (the deck as shipped counts any diffusion on
the whole net at every step). Run on run 16's GDS files it found nothing
in the partition and one net at the top:

.. code-block:: text

   Ant.b_Metal3 to Ant.b_TopMetal2: two gates at (1,864.94, 1,318.4) and
   (1,864.94, 1,320.4), cumulative ratio 747.1 against 200, of which
   Metal3 718.8

The gates belong to ``hold2556``, a hold delay cell of partition 2 just
inside its north edge, on input ``tbl_wdata[12]``. At the top the net
(``net3910``) runs on Metal3 from a buffer to partitions 2 and 3, about
900 um. Its boundary diode beside partition 2 joins the net only above
Metal3, so at the Metal3 step the gate sees the long wire alone. The kit's
deck as shipped and the sign-off command's antenna check pass it.

The cause is the partition's abstract: ``write_abstract_lef`` gives its
pins no antenna values, so the top's antenna repair saw no gate behind
any partition input and judged only the diodes that the flow places beside
each input ahead of global routing. OpenROAD's ``check_antennas`` on run
16's top, with each partition input given the gate area that its net
drives inside, reported this net alone, with the same Metal3 ratio
(718.83).

Changes since run 16
====================

* The partition's abstract (``make views``, and the hand-off's) now gives
  each input ``ANTENNAGATEAREA``, the sum of the cell gate areas on its net
  inside, from the cells' LEF (66 of 67 inputs; ``scan_mode`` drives
  nothing inside). The top's own abstract in the hand-off gets the same.
* ``checks/antenna.py`` runs the kit's antenna deck with the strict reading
  on a layout and fails on any item. It joins the project checks for both
  levels. On the drawn bad input ``tests/cases/checks/antenna/long_gate_wire.py``
  (one gate of 0.13 um2 on a Metal1 line of 60 um2) it fails:

  .. code-block:: text

     antenna: antenna_case, 7 items over the kit's limits, strict reading
       Ant.b_Metal1: ratio 462.8, limit 200
       ...
     antenna: FAIL, 7 antenna items in antenna_case

* Bench run ``memory`` gained a test session for three command rules of the
  memory test port that no run had given: a write with ``bist_ren`` high
  (a write, no flag), a failing read sampled with ``bist_clear`` (its flags
  stay set) and ``bist_clear`` with ``bist_en`` low (every flag cleared).
  The fault patches ``bist_both_read``, ``clear_needs_en`` and
  ``clear_after_read`` each fail it, at clk_dsp edges 4288, 4343 and 4311.

The RTL is that of run 16 (commit 650f956).

Partition
=========

The partition repeats run 16 exactly: 16,696 cells after synthesis, the
same ECO rounds (round 3 kept, setup +0.133 ns and hold +0.055 ns), 19,489
placed cells. Only its abstract differs.

Top
===

Synthesis gave 8,279 cells, as in run 16. Global routing's antenna repair
found 78 violations in its first pass (76 in run 16) and ended at none,
and each later repair after detailed routing and in the ECO rounds ended
at none. The ECO rounds (setup and hold in ns, then pins over the slew and
load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.291, +0.088, 26 and 0      +0.289, +0.088, 26 and 0
2     +0.289, +0.088, 26 and 0      +0.290, +0.089, 25 and 0
3     +0.290, +0.089, 25 and 0      +0.294, +0.091, 26 and 0
===== ============================= =============================

Round 2 was kept.

Final timing
============

From ``make report-final``, one mode and corner a session, slack in ns. The
sign-off command read the same figures at both levels.

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
dec_channel func   +0.133       +0.220       +3.571       +0.055
dec_channel shift  +23.979      +0.220       +27.261      +0.055
linnet_dec  func   +0.346       +0.421       +3.071       +0.089
linnet_dec  shift  +3.435       +0.421       +6.597       +0.089
=========== ====== ============ ============ ============ ============

Sign-off
========

The two runs of ``make signoff`` (``--record``, figures in
``runs/signoff.csv``) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 487 s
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
                  with the extra rules, mutants 90% (27 of 30) and 95% in control logic,
                  bench, coverage and gatesim with the new memory session
top               Pass: setup +0.346 ns, hold +0.089 ns (fast), clock slew 41.7 ps,
                  electrical, levels, LVS, DRC, antenna, IR 0.141%, equivalence, bench,
                  gatesim, crossings, macros, goals (die area 6,610,902 um2), 71,098 cells
                  over both levels (13,197 placed at the top)
top mutants       Open (tool: row): 23 of 30 and 95% in control logic, the same seven
                  survivors
================= ==========================================================================

The top mutants were tried again before the run, on the committed bench
with its new memory session: 23 of 30 and the same seven survivors. The
proof that would replace each survivor ends at the command's CPU limit
with an empty log. Under ``--release`` nothing may be open, so the top's
release run fails on that row alone.

Project checks
==============

All pass on run 17's layouts: xprop on the RTL and the synthesized netlist
(0 unknown of 653 samples); scan shift through both partition chains (2,946
flip-flops) and all ten chains of the top (13,338); flat timing in func and
shift at both corners (setup +0.018 ns, hold +0.018 ns on the kit's
Liberty, as in run 16); TopMetal2 spacing (0 faults); the antenna check, 0
items at the partition and 0 at the top; shared IR 0.258% on VSS; the clock
tree checks (largest skew 0.789 ns in the partition and 2.661 ns at the top
against the partition pins, no pin over a slew limit); the partition's
utilization, 52.1% routed and 46.9% placed; the internal checks in all
twelve runs.

The strict reading finds nothing on the net of run 16's finding,
``tbl_wdata[12]`` of partition 2, or on any other net.

Hand-off
========

``make DESIGN=dec_channel handoff HANDOFF_RUN=17`` built the views from
these layouts and sign-off runs, and every check of its manifest passed:
the 33 tracked inputs of both runs match commit 2cc0c86; the partition's
Liberty against the layout's own timing of 214 boundary slacks at each
corner (largest difference 2.2 ps, limit 20 ps); the LEF pins of both
levels (110 and 209 ports); both netlists identical to the sign-off runs'
exports; the SPEF corners. The partition's abstract gives 66 inputs their
gate area and the top's 114.
