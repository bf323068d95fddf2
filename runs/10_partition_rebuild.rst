===========================================
Run 10: partition rebuilt from clean to GDS
===========================================

``make hierarchy`` rebuilt the partition from an empty build folder with
the scripted ECO stage (8 threads): synthesis, floorplan, placement with
scan stitching, the clock tree, routing with its repair round, three ECO
rounds, fill and GDS, then its views one corner a session. The routing
step stopped once on a variable that the flow drops in that step
(HOLD_SLACK_MARGIN), and the run went on from routing after the fix.

The flow's own extraction after each round (setup and hold in ns, then
pins over the slew and load limits):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -0.772, -0.081, 30 and 5      -0.756, +0.055, 19 and 2
2     -0.756, +0.055, 19 and 2      +0.443, +0.055, 5 and 1
3     +0.443, +0.055, 5 and 1       -0.055, +0.055, 11 and 1
===== ============================= =============================

Every round reroutes the whole partition, so the third undid the second.
The stage now keeps the best round (here the second), and the layout was
filled and streamed from it.

The sign-off command's timing and layout checks on that layout
(placement, routing, parasitics, corners, slack, electrical, clocks; the
function, logic, power and deck checks were not run) gave:

================= ===================================================================
Check             Result
================= ===================================================================
slack             Pass: setup +0.051 ns at slow, hold +0.028 ns at fast
clocks            Pass: clock slew 34.6 ps at typical, skew 0.29 ns (the registers
                  on branch nets now hang on leaf buffers)
routing           Pass (0 router markers)
electrical        9 pins over the slew limit (4.07 ns on the same net as in run 08),
                  4 over 300 fF (340 fF at most), 3 clock leaf buffers at fanout 9
                  from registers moved at the clock tree stage before the step
                  respected the fanout limit; no port without a buffer
================= ===================================================================

Figures: 18,515 placed cells, 345,698 um2 of cells, clock latency 2.34 ns.

The worst slew is on the same net in both builds: an o21ai_1 above
branch 2's macro driving the band between the macros of branches 0 and 1
through a side column. Repair places its buffers on the straight line over
the macros, so the net needs a strong buffer next to its driver instead.
No top has yet been built on these views.
