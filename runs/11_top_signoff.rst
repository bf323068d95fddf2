================================================
Run 11: top buffered to 1.0 ns of slew, sign-off
================================================

Run 09's top was built again from synthesis on the same partition views
(run 08), with two changes to the flow: its own constraints buffer the top
to 1.0 ns of slew, and a register that the tree builder left on a branch
net gets its own leaf buffer where the nearby leaves hold eight sinks
(``make DESIGN=linnet_dec ECO_ROUNDS=1 final`` at 4 threads). Placement
repair inserted 2,573 buffers for the new slew target. After routing and
its repair round the flow's extraction read setup +0.226 ns, and after
the ECO round +0.269 ns with hold +0.131 ns. The layout then went through
the sign-off command in full, with the partition's run 08 at its side,
and its figures replaced run 09's in ``runs/signoff.csv``.

================= ===================================================================
Check             Result
================= ===================================================================
bench, coverage,  Pass (goals: latency 11 cycles, 2,001 samples per 1,000 cycles)
gatesim, goals
equiv, rtl,       Pass
structure,
crossings
electrical        Pass: no pin over the slew, load or fanout limits, every port
                  buffered
clocks, sdc,      Pass
constrained,
exceptions
routing, antenna, Pass
macros, grid,
placement
power, ir         Pass: 269.5 mW with the four partitions, static drop 1.72 mV (0.14%)
drc, lvs          Pass (0 markers; without the kit's extra rules; the partition as a
                  black box, passed in run 08)
mutants           23 of 30 (bar 26), listed
levels            Open: the partition's run 08 says OPEN
slack             Setup -0.131 ns at slow in func on 2 endpoints (TNS -0.19 ns),
                  from the FIFO write pointer ``wr_gray_q[4]`` to FIFO 3's word
                  registers, through a chain of buf_1 fanout buffers; shift met;
                  hold met at every corner
================= ===================================================================

The verdict was FAIL only because the pending list still carried run 09's
electrical row; with it removed the run stands OPEN on slack, mutants and
levels. Figures: 13,230 placed cells of the top's own (218,797 um2), clock
latency 3.22 ns and skew 0.20 ns among the top's registers, clock slew
75 ps, shift setup +2.63 ns.

The project's checks on this layout and run 08's partition: no unknown
control output after reset (RTL and both synthesized netlists), all ten
scan chains shift (12,786 flip-flops), no TopMetal2 spacing fault (60
shapes, none wider than 5 um), 0.33% of static drop on VDD over both
levels, clock skew of at most 1.02 ns in the partition and 2.66 ns at the
top (the top's registers against the partition pins), no clock slew limit
to judge in the SDC. Flat timing passes three of its four sessions (hold
+0.014 ns at fast, shift setup +2.595 ns) and fails func setup at slow by
-0.298 ns, on the dsp reset reaching ``fold_q`` in the partitions' read
registers as a recovery path. The top's own run meets that reset at the
partition pins through the views, so the views and the flat netlist
differ by about 0.3 ns there.

The reset path that run 09 missed by 0.287 ns now meets, and the shift
miss is gone. FIFO 3 stands west of the keep-out, the farthest from the
write pointer, and its decode still leaves through buf_1 buffers that the
slew target does not reach. The flow's extraction read +0.269 ns on this
path, where sign-off adds 12% of capacitance at the slow corner.
