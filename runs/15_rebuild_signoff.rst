==============================================================
Run 15: both levels rebuilt with memory test access, sign-off
==============================================================

``make hierarchy`` ran at 8 threads in a clean clone of commit b182afd with
an empty build folder, from synthesis to GDS at both levels. The clone
was brought forward while the run went on to the commits that carried the
testbench, the design descriptions and the pending list (through 614e24e);
RTL, constraints and flow scripts were unchanged by them, except for the
ECO scripts of commit bfdaa25 described below and a comment in the
partition's SDC. Sign-off ran in the clone's build folder, as ``make
signoff-runs`` does.

Partition
=========

Synthesis gave 16,696 cells. The outline came to 870.24 x 1,288.98 um
(1,121,722 um2 against the goal of 1,135,000), and global routing ended
with no overflow. The clock tree met the fanout limit of 8 at every stage,
with one register left on a branch net. The ECO rounds, in the flow's
extraction at the sign-off corners (setup and hold in ns, then pins over
the slew and load limits):

===== ================================= =================================
Round Before                            After
===== ================================= =================================
1     -0.186, -0.117, 38 and 0          +0.137, +0.054, 20 and 0
2     +0.137, +0.054, 20 and 0          +0.062, +0.053, 0 and 0
3     +0.062, +0.053, 0 and 0           unchanged
4     +0.062, +0.053, 0 and 0, 1 branch +0.278, +0.056, 0 and 0, 0 branch
===== ================================= =================================

The sign-off command on round 2's layout passed every check but clocks,
which failed on that one register:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 211.04 ps (at most 150),
        g_band[1].u_bist_band.lookahead_ren$_DFF_P_/CLK; 1 of 2946 pins over

The tree builder had hung the register on a branch net at the end of a
long wire. Commit bfdaa25 makes the routed ECO rounds move such a register
onto the nearest leaf buffer with room under the fanout limit, counts it
in a round's clean test and in the choice of round. Round 4 was then run
by hand on the kept database with the committed scripts (one register
moved, the design rerouted), and fill, GDS, views and reports followed by
the flow's own steps. A rebuild from the commit moves the register in its
first round instead, so its layout will differ from this one.

Top
===

The top was synthesized on the partition views of round 2; the views of
round 4 differ only in the moved register's clock and the pins are the
same. Its ECO rounds:

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.131, +0.086, 48 and 0      +0.034, +0.087, 42 and 0
2     +0.034, +0.087, 42 and 0      +0.265, +0.087, 38 and 0
3     +0.265, +0.087, 38 and 0      +0.196, +0.085, 39 and 0
===== ============================= =============================

Round 2 was kept. The slew figures here count pins over the flow's own
target of 1.0 ns at the top, not over the sign-off limits. The flow's
``gds`` step then found the partition views newer than the top's
synthesis and started the top again from synthesis. It was stopped at
detailed routing, and fill and GDS were made from the kept ECO database
with the flow's own steps (ORFS do-finish and do-gds). The resynthesized
netlist was byte-identical to the one that the layout was built from.

Final timing
============

From ``make report-final``, one mode and corner a session (slack in ns):

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
dec_channel func   +0.281       +0.221       +3.567       +0.056
dec_channel shift  +23.971      +0.221       +27.257      +0.056
linnet_dec  func   +0.265       +0.431       +3.125       +0.087
linnet_dec  shift  +2.354       +0.431       +6.306       +0.087
=========== ====== ============ ============ ============ ============

Sign-off
========

The partition's first full run on round 4's layout passed every check but
``record``, whose figures had moved with the memory test logic (cell area,
synthesized cells, endpoints and wire length), and failed ``electrical``
only on its stale pending row. With the row removed and ``--record`` it
ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's run (``--record``) ended:

.. code-block:: text

   SIGNOFF FAIL linnet_dec (not signed off): 27 passed; failed: crossings, macros; open: mutants

================= ==========================================================================
Check             Result
================= ==========================================================================
partition         Pass: setup +0.281 ns, hold +0.056 ns (fast), clock slew 125.6 ps at
                  typical, electrical, IR 0.119%, DRC and LVS with the extra rules, mutants
                  90% (27 of 30), coverage, gatesim, equivalence, crossings
top               Pass: setup +0.265 ns, hold +0.087 ns (fast), electrical, clocks, levels,
                  LVS, DRC, IR 0.141%, equivalence, bench, goals (die area 6,610,902 um2)
top crossings     Fail: the dsp reset synchronizer's first stage feeds the five output
                  registers (one for the top and one at each partition's ``rst_n`` pin)
                  where the rule allows one second stage, and four crossings of the new
                  netlist had no entry (test mode synchronizer, refusal flag, a merged FIFO
                  pointer bit, the renamed fab reset copy)
top macros        Fail: the partition's LEF differs from the one in the top's layout
                  (obstructions on Metal1 to Metal5), since the top was built on round 2's
                  abstract
top mutants       Open: 23 of 30, the seven survivors of run 12, unseen at the ports
================= ==========================================================================

The first stage feeding five copies is a design fault, not only a rule: a
first stage that resolves late could release the copies on different
edges. The fix (one second stage feeding the copies as a third) moves every
reset release one clk_dsp cycle later at the ports, so it waits for the
next rebuild with the model and bench. The four unnamed crossings were
listed, and both failures went into ``signoff/pending``. A second full run
of the top with those changes (commit dfc6adf, its own ``--out``) ended:

.. code-block:: text

   OPEN  crossings    8 of 9 items passed
   OPEN  macros       6 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN linnet_dec (not signed off): 28 passed; open: mutants, crossings, macros

Project checks
==============

All pass on run 15's layouts: xprop on RTL and both synthesized netlists;
scan shift through both partition chains (2,946 flip-flops) and all ten
chains of the top (13,337); flat timing in func and shift at both corners,
setup +0.114 ns and hold +0.020 ns; TopMetal2 spacing; shared IR 0.260% on
VSS; the clock tree checks (largest skew 0.795 ns in the partition, 2.527 ns
at the top against the partition pins); the partition's utilization, 52.1%
routed and 46.9% placed; the internal checks in all twelve runs. Flat
timing no longer fails on the dsp reset into the partitions, since each
partition's reset now leaves a register beside its ``rst_n`` pin, and the
views fold the derates into their check values (run 14).

``make DESIGN=dec_channel handoff`` built every hand-off view from these
layouts and sign-off runs, and each of its checks passed (Liberty against
the layout's boundary timing, LEF pins, netlists against the sign-off runs'
exports, SPEF corners).
