====================================================================
Run 25: partition outline on the architecture's utilization
====================================================================

Run 25 tried to size the partition so that its utilization over the core
less the macros and their halos (the architecture's definition) comes to
52%. Four attempts at that figure stopped at global routing, each from an
empty build folder in a clean clone at 8 threads: the first as ``make
signoff`` of commit 3509bbc, the other three as ``make DESIGN=dec_channel
cts`` followed by the flow's global-route step. Their changes were taken
back (commit 1cb5764). A fifth attempt, a core three rows shorter, met both
readings of the floorplan check but failed sign-off electrical on four
macro pins. The partition of run 19 stays, with the miss listed.

Cause of the miss
=================

The project's floorplan check of runs 15 to 24 held the routed partition to
52% within 1 point over the rows, and read 52.1% on run 19's partition.
The rows leave out the stretches of the side columns beside M1 and M2,
which carry no rows so that the nets between the two bands can climb there
(``flow/dec_channel/macros.tcl``), and the rows that the halos cut. Over the
core less the macros and their halos, the check now reads the same
partition at 50.4% (360,026 um2 of cells over 714,040 um2), below the
window of 51% to 53%. The integration notes and the README of release 1.4
gave 50.9% for that reading, from a hand calculation; the check's figure
replaces it.

Attempt 1: outline sized on the core less the macros and halos
==============================================================

``flow/dec_channel/outline.tcl`` took the smallest core whose expected
utilization over the core less the macros and halos is at most 52% (same
growth factor and hold cells as before). On run 19's netlist that is seven
rows shorter:

========================== ===================== =====================
Figure                     Runs 15 to 24         Attempt 1
========================== ===================== =====================
Core (um)                  865.44 x 1,281.42     865.44 x 1,254.96
Die area (um2)             1,121,722             1,098,695
Band L1 (um)               94                    91
Expected, over the rows    51.9%                 53.7%
Expected, over the core    50.3%                 51.9%
less macros and halos
========================== ===================== =====================

Global routing failed (GRT-0116) after 30 iterations with 37 overflows:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           92569         43670           47.18%             0 /  1 /  2
    Metal3          109527         52009           47.49%             1 /  0 /  1
    Metal4          156986         26766           17.05%             0 /  1 / 33
    Metal5          185592         25252           13.61%             1 /  0 /  1

33 of them are one net, ``clknet_1_0_1_clk_dsp``, the macro clock net that
drives the clock pins of M0 and M1 (facing band L1) and M2 (facing band L2)
from a buffer above M2: it went straight over the macros on Metal4 at x =
374 to 382 um, where the macros leave no vertical capacity. In run 19 the
same net, with its driver 19 um away, ran through the west column. Three
more are ``span_net_9`` in gcells over M1's west edge, and one is a track
short at the mouth of the west column. The global router also took the
non-default rule off ``clk_dsp`` and ``delaynet_35_clk_dsp`` to reduce
congestion, which it did not do in run 19. Classed by the centre of each
guide, the columns carried the same nets as in run 19: 107 in the west
column (10 of them clock nets) and 85 in the east one (7), against 106 (10)
and 86 (8). Clock nets were limited to Metal3 and above, so Metal4 was
their only vertical layer in the columns.

This outline would also have failed the floorplan check now in force on
its second reading: it was expected at 53.7% over the rows, above 53%.

Attempt 2: clock nets on Metal2 in the partition
================================================

Commit 9080a3d let the partition's clock nets use Metal2 in global routing.
Global routing failed with 3 overflows, one track short on Metal2 in three
gcells of the row just below the west column's span (y = 201.6 to 208.8 um,
capacity 18 to 19), among the span repeaters' nets and the cells of band
L1's top rows.

Attempt 3: soft blockages at the column mouths
==============================================

Commit 1a450d7 added soft blockages 15 um deep at both ends of both columns,
to keep global placement out of those rows. Global routing failed with 3
overflows: two on Metal4 in the same gcell row below the west column and
one on Metal5 at its corner with M1's halo.

Attempt 4: column blockages 15 um past the span
===============================================

Commit 6ba6923 extended the columns' hard blockages 15 um past the span at
both ends, so the mouth rows (and their rails' via stacks to the grid) were
cut and the nets could spread out of the columns before meeting rows. The
mouths were clean, but global routing failed with 33 overflows on Metal4,
all on one net: ``clknet_6_33__leaf_g_group[0].u_group_sum.gated_clk``, a
net of the gated datapath tree whose buffer at (503, 720) um drives four
leaf buffers at y = 720 to 777 um in band L2 and one at (532, 179) um in
band L1. The global router took it straight over the macros at x = 374 to
382 um rather than through the east column, 290 um to the side.

Attempt 5: a core three rows shorter
====================================

Both readings of the floorplan check pass together only in a narrow band
(see below). A trial clone of commit d61575e, with one change to
``flow/dec_channel/outline.tcl`` (the core taken as the smallest at which
the mean of the two expected readings is at most 52%), gave a core three rows
shorter than run 19's (865.44 x 1,270.08 um, die 870.24 x 1,277.64 um,
1,111,853 um2, band L1 93 um), with run 19's clock layers and column
blockages. It was built to GDS in one folder (the clock tree and global
route as in attempts 2 to 4, then ``make DESIGN=dec_channel final``) and
judged by the sign-off command.

Global routing ended with no overflow, and detailed routing with no
violation. The ECO rounds read (flow's mode, setup and hold in ns, pins over
the slew and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -0.002, -0.161, 28 and 0      +0.181, +0.059, 8 and 0
2     +0.181, +0.059, 8 and 0       +0.159, +0.057, 4 and 0
3     +0.159, +0.057, 4 and 0       -0.700, +0.057, 0 and 0
===== ============================= =============================

Round 2 was kept. The floorplan check passes both readings: 52.7% over the
rows and 51.0% over the core less the macros and halos (359,503 um2 over
704,226 um2, 0.05 point above the limit), 47.6% and 46.0% placed. The flow's
final report read setup +0.230 ns at slow and hold +0.057 ns at fast. The
sign-off command failed the partition on electrical alone:

.. code-block:: text

   SIGNOFF FAIL dec_channel (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
   FAIL  electrical   15 of 19 items passed, 62 s
   fail slew/func/slow_1p08V_125C: 4 pins over; worst g_branch[0].u_table.u_macro/A_DIN[49]
        0.9597 ns (at most 0.5952), g_branch[1].u_table.u_macro/A_DIN[49] 0.9596 ns (at most 0.5952)

The same four pins fail at typ as well (0.570 ns against 0.476 ns) in both
modes. They are ``A_DIN[33]`` and ``A_DIN[49]`` of M0 and M1 on one net,
which repair had left on an ``sg13g2_buf_1`` (``load_slew2652``) about
150 to 320 um from the pins. Round 3 repaired that slew and lost 0.86 ns of
setup, so the rounds kept round 2. Not tried in this run: a stronger
driver on that net as an ECO, or repair that keeps both.

Conclusion
==========

The two side columns are the only vertical way between the bands. In each
of attempts 1 to 4 they carried the same nets as in run 19 (106 to 107 in the west
column, 85 to 86 in the east one), and run 19's core routed them with no
overflow. 66 of the 76 overflows over the four attempts are two clock nets
that the global router took straight over the macros, through gcells with no
vertical capacity, rather than through a column, once with a driver and
sinks like those of a net that run 19 routed through the west column; why
it did so is not known. Of the other ten, three are ``span_net_9`` over
M1's west edge and seven are single tracks short at the west column's
mouth, the column with 20 more nets. Each change moved the
shortfall to another place. Not tried: a clock tree built for each band and
joined through one column, repeaters on the clock nets that cross, and
wider columns, which the top's width at its die-area goal leaves no room for
without narrower margins.

Both readings of the floorplan check pass together only in a narrow band,
since the rows are 3.3% smaller than the core less the macros and halos:
from 52.7% to 53.0% over the rows. On run 19's cell area a core three rows
shorter than run 19's falls in it (52.8% and 51.1%), by 0.1 to 0.2 point.

Attempt 5 fell in that band and met both readings with 0.05 point to
spare, but failed sign-off electrical on four macro data pins.

The partition of run 19 stays: 52.1% over the rows, 50.4% over the core
less the macros and halos. The floorplan check holds both readings from
commit 1cb5764 and fails that partition on the second. The miss is listed
in the README and in ``signoff/pending``.
