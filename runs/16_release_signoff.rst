=====================================================
Run 16: make signoff from a clean checkout, release
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 650f956 with an empty build folder: both levels from synthesis
to GDS (``make hierarchy``), the sign-off command at each level, then the
project's checks, as one command with no step by hand. The clone was not
changed while it ran. It took 3 h 39 min (11:35 to 15:14): the partition
to GDS and views in 1 h 29 min, the top in 1 h 0 min, sign-off 31 min at
the partition and 25 min at the top, the project's checks 14 min.
``signoff run --release`` then ran at both levels with their own output
folders, and ``make DESIGN=dec_channel handoff HANDOFF_RUN=16`` built the
hand-off views.

Changes since run 15
====================

Commit 650f956 changes the RTL of the top only, for two faults that run
15 and a probe had found:

* The dsp reset synchronizer's five output copies (dsp_rst_n and one
  ``rst_n`` register beside each partition) took the first stage, so a
  first stage that resolved late could release them on different edges.
  They now take one common second stage, and dsp_rst_n follows rst_dsp_n
  three clk_dsp edges late instead of two. The model and the reset cases
  follow; the fault patch ``reset_copies_first_stage`` (the old structure)
  fails bench run ``reset_dsp``.
* A CTRL write that clk_fab accepted while it still saw test mode, after
  the clk_dsp side had left it, sent its written MUTE bits to clk_dsp while
  CTRL stored 1111. The command now carries the stored value. Bench run
  ``enable`` writes an unmute at each of 11 clk_fab edges around the end of
  a test; the fault patch ``ctrl_written_mute`` (the old payload) fails it.

The partition's RTL and every flow script are those of run 15's clone,
with the branch-register move of commit bfdaa25 now in the committed ECO
steps.

Partition
=========

Synthesis gave 16,696 cells, as in run 15, and the outline stayed at
870.24 x 1,288.98 um (1,121,722 um2 against the goal of 1,135,000). The
routed ECO step moved the one register that the tree builder had left on a
branch net (``g_band[1].u_bist_band.lookahead_ren``) onto a leaf buffer
before the first round. The rounds, in the flow's extraction at the
sign-off corners (setup and hold in ns, then pins over the slew and load
limits):

===== ================================= =================================
Round Before                            After
===== ================================= =================================
1     -0.125, -0.119, 38 and 0          -0.081, +0.050, 16 and 0
2     -0.081, +0.050, 16 and 0          +0.156, +0.056, 4 and 0
3     +0.156, +0.056, 4 and 0           +0.133, +0.055, 0 and 0
===== ================================= =================================

Round 3, the only clean one, was kept. Setup ends 0.148 ns below run 15's
+0.281, whose tree was built before the leaf-buffer rules of commit bfdaa25.

Top
===

Synthesis gave 8,279 cells (8,208 in run 15; the second reset stage and
the CTRL payload mux). The ECO rounds:

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.267, +0.094, 29 and 0      +0.305, +0.087, 28 and 0
2     +0.305, +0.087, 28 and 0      +0.302, +0.088, 26 and 0
3     +0.302, +0.088, 26 and 0      +0.286, +0.089, 26 and 0
===== ============================= =============================

Round 2 was kept. The slew figures count pins over the flow's own target
of 1.0 ns at the top, not over the sign-off limits, which the top meets.

Final timing
============

From ``make report-final``, one mode and corner a session, slack in ns. The
sign-off command read the same figures to the picosecond at both levels.

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
dec_channel func   +0.133       +0.220       +3.571       +0.055
dec_channel shift  +23.979      +0.220       +27.261      +0.055
linnet_dec  func   +0.410       +0.413       +3.066       +0.088
linnet_dec  shift  +3.557       +0.413       +6.637       +0.088
=========== ====== ============ ============ ============ ============

Sign-off
========

The two runs of ``make signoff`` (``--record``, figures in
``runs/signoff.csv``) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 755 s
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The release runs (``signoff run --release``, each with its own output
folder) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 727 s
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

================= ==========================================================================
Check             Result
================= ==========================================================================
partition         Pass: setup +0.133 ns, hold +0.055 ns (fast), clock slew 123.0 ps, IR
                  0.118%, DRC and LVS with the extra rules, mutants 90% (27 of 30) and 95%
                  in control logic, coverage, gatesim, equivalence, crossings
top               Pass: setup +0.410 ns, hold +0.088 ns (fast), clock slew 44.6 ps,
                  electrical, levels, LVS, DRC, IR 0.141%, equivalence, bench, gatesim,
                  crossings (the reset copies now take the common second stage), macros
                  (built on the final partition abstract), goals (die area 6,610,902 um2),
                  71,098 cells over both levels
top mutants       Open (tool: row): 23 of 30 and 95% in control logic, the seven
                  survivors of runs 12 and 15, unseen at the ports
================= ==========================================================================

The pending list held the top mutants as a ``tool:`` row, tried again with
sign-off 1.6d on this RTL before the run (the same 23 of 30 and the same
seven survivors). Under ``--release`` nothing may be open, so the top's
release run fails on that row alone.

Project checks
==============

All pass on run 16's layouts: xprop on the RTL and the synthesized netlist
(0 unknown of 653 samples); scan shift through both partition chains (2,946
flip-flops) and all ten chains of the top (13,338, one more for the new
reset stage); flat timing in func and shift at both corners; TopMetal2
spacing (0 faults); shared IR 0.258% on VSS; the clock tree checks (largest
skew 0.789 ns in the partition and 2.674 ns at the top against the
partition pins, no pin over a slew limit); the partition's utilization,
52.1% routed and 46.9% placed; the internal checks in all twelve runs.

Flat timing passes with setup +0.018 ns and hold +0.018 ns. The worst setup
path lies inside partition 3, from ``u_table_port.read_field[4]`` to
``u_table_port.tbl_rdata[6]``, the readback select, where an sg13g2_o21ai_1
takes 1.78 ns into its load. The partition's own sign-off reads no path
below +0.133 ns, and this one at +0.154 ns.

The difference is the Liberty, not the hierarchy. The flat check reads the
cell and macro Liberty of the kit at ``$PDK_ROOT`` (standard cells revision
0.1.4 of November 2025); the flow, the partition's views and the sign-off
command read the flow platform's copies (standard cells revision 0.1.3 of
June 2025, and a macro Liberty that differs from the kit's too). Along
this path the newer cells load each net with 2 to 3 fF more pin capacitance
and the data arrives 0.118 ns later. The same flat session with the
platform's Liberty, run by hand on these layouts, read setup +0.133 ns
(func, slow) and hold +0.056 ns (func, fast), the sign-off command's
figures, with this path at +0.154 ns. So the design meets timing on both
revisions, with margins of 18 ps of setup and 18 ps of hold on the kit's
current one. The check keeps reading the kit's Liberty.

Hand-off
========

``make DESIGN=dec_channel handoff HANDOFF_RUN=16`` built the views from
these layouts and sign-off runs, and every check of its manifest passed:
the 33 tracked inputs of both runs match commit 650f956; the partition's
Liberty at slow, typical and fast against the layout's own timing of 214
boundary slacks (largest difference 2.2 ps, on the setup of
``tbl_rdata[0]``, limit 20 ps); the LEF pins of both levels (110 and 209
ports); both levels' netlists identical to the sign-off runs' exports,
whose equivalence and lvs passed; and the SPEF corners. The GDS files are
delivered as the sign-off runs read them, and the resolved SDC files were
not read back.
