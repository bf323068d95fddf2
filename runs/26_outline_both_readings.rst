====================================================================
Run 26: partition outline on both utilization readings
====================================================================

Run 26 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit a8ade8b with an empty build folder, at 8 threads. It built the
partition with the core of run 25's fifth attempt, which meets both
readings of the floorplan check, and with the cause of that attempt's slew
miss removed. Both readings passed and no slew miss was left, but the
partition missed setup by 0.063 ns on the table readback path. The flow
went back to run 24's (commit fd0eff7), whose partition passes sign-off.

Changes
=======

Two changes to the partition flow were built (commits e8e9146 and a8ade8b).

- ``flow/dec_channel/outline.tcl`` takes the number of rows at which the
  nearer of the two expected readings lies farthest inside 51% to 53%. The
  growth over the netlist as placed became 1.152, the mean of run 24
  (1.1532) and of run 25's fifth attempt (1.1515). On the netlist of runs
  19 to 25 this gives that attempt's core, 865.44 x 1,270.08 um (die
  870.24 x 1,277.64 um, 1,111,853 um2, band L1 93 um), expected at 52.8%
  over the rows and 51.1% over the core less the macros and halos.
- ``flow/dec_channel/table_nets.tcl`` gives each write data net a band L1
  buffer for each half of the macro width (a field mask net, whose pins lie
  in one half, keeps one). Before, one ``sg13g2_buf_4`` drove the eight
  pins of M0 and M1 over 610 um, and repair split off the far fields on
  ``sg13g2_buf_1`` cells. In run 25's fifth attempt one of them reached
  four DIN pins at 0.96 ns of slew.

A first start of this run from commit e8e9146 also let the search widen
each side column by up to two sites. It was stopped during the partition's
detailed routing, since the top's die follows the partition's width and
stands 97.5 um2 under its goal (run 24), so one site more per column fails
the top's die area goal. Commit a8ade8b took the widening out.

Partition
=========

Placement split the 20 table nets with 36 buffers. In the final layout no
band L1 branch of a data net carries a buffer added by repair, where run
24's carried ten ``load_slew`` buffers and run 25's fifth attempt eight
(the mask nets' branches keep their fanout buffers, as before). Global routing ended with no overflow and detailed
routing with no violation. The ECO rounds read (flow's mode, setup and
hold in ns, pins over the slew and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -1.377, -0.082, 0 and 0       -0.063, +0.056, 0 and 0
2     -0.063, +0.056, 0 and 0       -0.213, +0.038, 0 and 0
3     -0.213, +0.038, 0 and 0       -0.263, +0.061, 0 and 0
===== ============================= =============================

Round 1 was kept. Its repair reached +0.052 ns on the estimates, short of
its 0.15 ns margin, and the reroute ended at -0.063 ns. The 2,376 endpoints
of the routing step's -1.377 ns were scan enable pins, which the
partition's flow constraints time in one clk_dsp period (listed in the
README); round 1 repaired all of them.

The floorplan check passed both readings on the routed layout:

========================================== ============ ============
Reading                                    Routed       Placed
========================================== ============ ============
Over the rows (681,690 um2)                52.7%        47.6%
Over the core less macros and halos        51.0%        46.1%
(704,226 um2)
========================================== ============ ============

The routed cell area is 359,496 um2 (19,384 cells), 0.05 point above the
lower limit of the second reading. The layout picture that run 26 made is
``26_dec_channel.png``.

The flow's final report read setup -0.063 ns at slow and hold +0.056 ns at
fast. The worst path runs from the readback select register to the
readback data register:

.. code-block:: text

   Startpoint: u_table_port.read_branch[4]$_SDFF_PN0_
   Endpoint: u_table_port.tbl_rdata[15]$_SDFFE_PN0P_
        1.479    1.199    7.349 ^ _26540_/Y (sg13g2_a22oi_1)
        0.411    0.822    8.172 ^ span_repeater_132/X (sg13g2_buf_4)
        0.754    0.964    9.135 v _26541_/Y (sg13g2_a22oi_1)
                                    -0.063   slack (VIOLATED)

The select register stands in band L2, 60 to 140 um above M2. Its tree
goes through the west column to the read mux of M0 and M1 in band L1
(about 200 um from the south end of the span), and the muxed bit returns
through the east column to band L2 and on to ``tbl_rdata`` by the north
pins. That is two span crossings and about 3.4 mm between the cells in
one clk_dsp cycle, driven by size-1 gates at 1.5 to 1.8 ns of slew, below
the 2.5 ns at which repair acts on slew. Run 24's worst partition path is
the same one (``read_branch[4]`` to ``tbl_rdata[7]``, +0.133 ns), so the
partition's setup margin rests on the routes that this path takes. In run
26 the reroute of round 2 left the worst setup slack 0.38 ns below
repair's estimate (+0.163 ns).

The sign-off command's run at the partition ended **SIGNOFF FAIL**: 27
checks passed and slack failed, at setup -0.063 ns on this path (1 of
6,748 endpoints; total -0.063 ns) with hold +0.056 ns. Electrical passed,
with no slew or load miss. The lock comparison did not run in this clone,
since the clone held no copy of the locked limits to compare against; it
counts as not run, not as passed.

Repeated round
==============

A third round from round 1's result (the best so far) was run in a copy of
the build folder, under a rule that starts each round from the best result
(commit 35370fc). It gave exactly round 2's result, -0.213 ns, since a
round is exact on its input at a fixed thread count. The rule was taken
back.

Top
===

The top was built on run 26's partition views. Its ECO rounds read setup
+0.378, +0.498, +0.470 and +0.524 ns in the flow's mode (the input and
rounds 1 to 3), and round 3 was kept. The strict antenna reading was
clean at the first antenna round. The sign-off command's run at the top
failed crossings: scan chain 9 (``scan_out[9]``) ended on
``u_rst_ctrl.u_fab_rst_sync.settled``, the first stage of the fab reset
synchronizer, which the command reads as a reset crossing. Mutants were
open at 23 of 30, the same seven survivors as in runs 19 to 24 (the
``tool:`` row). Slack, electrical and the other checks whose results were
read passed.

The top's final verdict line, its DRC and LVS results, the project's
checks, the ``--release`` runs and the hand-off of run 26 were not read:
the machine that ran them was replaced before they were read, and the
build folder with its reports went with it. They count as not run.

The chain end comes from the stitcher, which ordered chain 9 by location
and let it end on that flop; run 24's chains end elsewhere. The stitcher
and the floorplan check now take a list of patterns that no chain may end
on (``*stage_q*`` and ``*rst_sync.settled*``, in ``flow/common.mk``), and
the floorplan check fails run 26's placed top on it and passes run 24's. A
new bad input for the floorplan check (the last flop of a chain renamed
to the synchronizer's first stage) was seen to fail it.

Next step
=========

A directed probe of the readback path found that the select is one set of
registers for all four macros and is known one cycle earlier, so a decoded
copy registered in band L1 would drive the M0 and M1 mux with the same
value in every cycle and take the select's span crossing out of the cycle.
The readback latency at the ports stays. On placement estimates this moved
the worst readback slack from +0.4 ns to about +1.1 ns on run 26's layout;
this is an estimate from an emulation on a copy, not a build. A plain copy
is merged by synthesis, so the copy must be decoded. The change is RTL and
needs its bench assertion, mutants and a rebuild; it is not built.

Conclusion
==========

Both utilization readings can be met with the core of run 25's fifth
attempt, and the band L1 buffers for each half of the macro width leave no
slew miss on the macro data pins. The partition then missed setup on the
readback path, whose slack is decided by the routes it takes across the
span. Run 24's flow stays (commit fd0eff7), with its partition at 52.1%
over the rows and 50.4% over the core less the macros and halos; the
utilization miss stays listed.
