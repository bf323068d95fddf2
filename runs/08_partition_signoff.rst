==============================================
Run 08: full sign-off of the partition's ECO 4
==============================================

The fourth ECO of run 06 (the layout whose timing run gave setup
+0.125 ns) was run through the sign-off command in full, with every mode
and corner, and its figures were recorded in ``runs/signoff.csv``. Its
views, written one corner a session, are the ones that the tops of runs
09 and 11 were built on.

================= ===================================================================
Check             Result
================= ===================================================================
bench, coverage,  Pass (latency 11 cycles, 2,001 samples per 1,000 cycles)
design, size
mutants           Pass (all and control sets)
gatesim, equiv,   Pass; equiv and rtl compare with scan_en at 0 and leave the scan
rtl               outputs out
structure,        Pass
crossings
slack             Pass at every corner in func and shift: setup +0.125 ns at slow,
                  hold +0.040 ns at fast
power, ir         Pass: 62.9 mW on the workload, static drop 2.26 mV (0.19%) with
                  the supplies fed at the 12 TopMetal1 pin shapes of each rail
drc, lvs          Pass, with the kit's extra rules (0 markers)
placement,        Pass
macros, grid,
routing, antenna
electrical        Open: 13 pins over the slew limit at slow (3.19 ns against
                  2.507 ns), 2 outputs at 306 fF, ``scan_out[1]`` without a port
                  buffer
clocks            Open: clock slew 231 ps at typical on 2 read register clock pins
                  (limit 150 ps)
================= ===================================================================

Figures: 18,804 placed cells, 348,866 um2 of cells, die 870.24 x 1,281.42
um, clock latency 2.35 ns at slow, skew 0.48 ns.

The slew misses sit on nets from the logic above branch 2's macro to the
band between the macros of branches 0 and 1 (an o21ai_1 at y = 501 um
driving loads at y = 168 um). Branches 1 and 2 stand 2 um apart and block
Metal1 to Metal4 across 784 um of the 865 um core, and Metal5 runs
horizontally, so such a net detours through a 40 um side column and
reaches about 1,000 um. Placement and global routing estimate the straight
line, and each repair round on the routed layout reroutes every net and
finds others.

The flow's ECO stage now also moves any register that the tree builder
left on a branch net to the nearest leaf buffer of that branch (24 on this
layout) and buffers any signal port that stitching joined to logic. A
fifth round with these steps and only the touched nets rerouted was tried
on this layout and stopped: the router routed every net again over the
old wires (124,000 markers after its first pass), so the stage keeps
rerouting every net.
