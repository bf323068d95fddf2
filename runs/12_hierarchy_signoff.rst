==============================================
Run 12: both levels from clean, full sign-off
==============================================

``make hierarchy`` went on from run 10's partition to its top: synthesis
on run 10's views, the flow to GDS at 8 threads with three ECO rounds,
and the best round kept. Both levels then went through the sign-off
command in full, in folders of their own (``--out``), without recording
their figures: ``runs/signoff.csv`` keeps those of runs 08 and 11.

The partition's clock tree stage ran before the leaf clock step respected
the fanout limit, and the step's output changed after it, so a rebuild
from this commit gives a partition that differs from run 10 in its clock
leaves. The top's stages all ran with the committed scripts.

The top's ECO rounds, in the flow's own extraction (setup and hold in ns,
then pins over the flow's 1.0 ns slew target and over the load limit):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     -0.151, +0.135, 147 and 0     +0.326, +0.126, 25 and 0
2     +0.326, +0.126, 25 and 0      +0.384, +0.132, 9 and 0
3     +0.384, +0.132, 9 and 0       +0.478, +0.131, 19 and 0
===== ============================= =============================

The second round was kept, for its fewer slew misses.

================= ===================================================================
Check             Result
================= ===================================================================
partition         27 checks pass, drc and lvs with the kit's extra rules, record within
                  2% of run 08's figures; clocks pass (34.6 ps); electrical open: 9
                  pins over the slew limit (4.07 ns), 4 over 300 fF, 3 clock leaf
                  buffers at fanout 9
top               Pass: function, logic, electrical, clocks, routing, ir, power;
                  setup -0.106 ns at slow in func on 5 FIFO 3 endpoints (TNS
                  -0.32 ns), hold met; mutants 23 of 30; lvs stopped on the
                  partition macro, whose passing decks run lay outside
                  build/signoff; drc not finished when the run was stopped
================= ===================================================================

Project checks on these layouts: xprop, scan shift (ten chains, 12,786
flip-flops), TopMetal2 spacing and the clock trees pass (largest skew
0.87 ns in the partition). Flat timing fails: setup -0.275 ns at slow in
func on the dsp reset into the partitions' read registers, and hold
-0.001 ns at fast in func and shift, a removal check of the top's clk_fab
registers behind ``fab_xrst_q`` that the top's own run passes at +0.126
ns. Shared IR was not run on this pair, since the top's run was stopped.
