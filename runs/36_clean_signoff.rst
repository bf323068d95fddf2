====================================================================
Run 36: clean build with the partition's antenna rounds, release 1.6
====================================================================

Run 36 is the clean run that runs 32 to 35 asked for: the partition with
its strict antenna rounds (commit e4e4486), the top on that partition, and
every sign-off and project check on the result.

Run 36 (commit 2ca5020)
=======================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone of
commit 2ca5020 with an empty build folder, as one command with no step by
hand, and no source file of the clone was changed while it ran (the run
itself rewrote ``runs/signoff.csv`` and the two layout pictures). It
started at 14:29 and ended at 16:33 with no make error (partition GDS at
15:03, top GDS at 15:36, both sign-off runs by 16:03, then the project
checks). The log records no exit status.
The clone had the locked limits beside it, so the sign-off command's lock
check ran at both levels and passed. ``signoff run --release`` ran at both
levels after the recorded runs, each with its own output folder, and
``make DESIGN=dec_channel handoff HANDOFF_RUN=36`` built the hand-off from
the run's layouts and sign-off runs.

Partition
---------

Up to the ECO rounds the partition repeats run 34's exactly (16,336
synthesized cells, the same placement and ECO figures: setup -0.719 ns
after detailed routing, +0.249 ns and hold +0.032 ns after round 1, rounds
2 and 3 copying it). The strict antenna reading of the routed partition
then flagged the gate that run 34's GDS showed:

.. code-block:: text

   antenna: dec_channel, 6 items over the kit's limits, strict reading
     Ant.b_Metal5: ratio 200.7, limit 200          (also TopMetal1 and TopMetal2)
   hold2465/A bist_wen antenna_eco_diode_0
   before rerouting: setup 0.249 hold 0.032 slew 0 capacitance 0
   after rerouting: setup 0.239 hold 0.043 slew 0 capacitance 0
   antenna: dec_channel, 0 items over the kit's limits, strict reading

One diode, as in run 35, and the second reading was clean. The routed
partition holds 18,922 cells and 353,636 um2.

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

============= ===========================================================================
Check         Result
============= ===========================================================================
slack         setup +0.240 ns (``rst_n`` to ``u_clock_gate.u_cell/GATE``), hold +0.044 ns
              (fast, ``bist_en`` to ``u_bist_port.test_en``)
electrical    0 pins over; worst slew M3's A_DIN[58], 0.589 ns against 0.595 ns
clocks        port skew 0.197 ns (slow), clock pin slew 46.2 ps (typical)
mutants       90% (27 of 30), 18 of 20 in control logic
ir            0.180% (VSS), 0.097% (VDD)
power         61.28 mW (workload, typical)
goals         die 1,098,695 um2 (at most 1,135,000)
lvs, drc      pass, DRC with the kit's 862 KLayout rules
============= ===========================================================================

The second line is the release run. The floorplan check:

.. code-block:: text

   utilization 52.9% routed over the rows (18922 cells, 353636 um2 over 668605 um2, final.odb)
   utilization 51.2% routed over the core less the macros and their halos (353636 um2 over 691141 um2)
   utilization 47.9% placed over the rows (17885 cells, 320262 um2 over 668605 um2, placed.odb)
   utilization 46.3% placed over the core less the macros and their halos (320262 um2 over 691141 um2)
   check-floorplan: dec_channel passed

The layout picture of run 36 is ``36_dec_channel.png`` (also ``dec_channel.png``).

Top
---

The top's views changed with the partition's diode, so the top differs
from run 34's after synthesis. The port clock step read the worst clk_dsp
port register (``bist_fail[5]``) 0.422 ns from the mean and fed one branch
from a higher level, 0.081 ns after. The ECO rounds:

.. code-block:: text

   eco_pick: round 0 setup 0.084 hold 0.125 slew 20 capacitance 0 branch 0
   eco_pick: round 1 setup 0.225 hold 0.125 slew 13 capacitance 0 branch 0
   eco_pick: round 2 setup -0.019 hold 0.125 slew 7 capacitance 0 branch 0
   eco_pick: round 3 setup -0.010 hold 0.124 slew 4 capacitance 0 branch 0
   eco_pick: round 1 kept

Round 2 resized 18 cells and added 10 buffers for 27 slew misses, found
no setup miss at its margin, and read -0.019 ns once every net was routed
again; round 3 did not recover it, and round 1 was kept. A session on the
databases before and after round 2 (the flow's extraction, slow corner)
shows the cause: after the reroute the worst path runs from FIFO write
pointer ``u_fifo_ctrl.wr_gray_q[1]`` through its decode (``_06864_``, a
nand2_2 driving 172 fF at 0.84 ns of slew) and eight fanout buffers (one
buf_2, seven buf_1) to FIFO 2's word register ``word_q[1][6]``, 4.0 ns of
the 7.8 ns data path in those buffers, where round 1's worst path, from
``u_dsp_ctrl.dec_phase`` to the same register, read +0.225 ns. A round that reroutes every net can
lose 0.24 ns of setup on this top; this is listed as a weakness of the ECO
rounds. The strict antenna reading of the top was clean at the first
reading.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 437 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The mutant check was tried again with sign-off 1.6d and gave the same
seven survivors. No proof showed them equivalent. In the recorded run the
proofs of survivors 19 and 28 (lost resets of ``read_data_q`` and
``product_sum``) left empty logs, those of 4, 22 and 29 stopped after the
8-frame bound, and those of 21 and 23 (the datapath clock gate held open)
found the networks not equivalent. In the release run those of 4, 19, 28
and 29 stopped after the bound, and those of 21, 22 and 23 found the
networks not equivalent. The command's set-aside analysis found a change
beyond the classes that it sets aside for 19, 21, 22, 23 and 29, and did
not finish for survivors 4 and 28. Run 37 repeated the top's mutant check
on this run's clone and gave the same seven survivors and set-aside
results, with the proofs of 21 and 23 alone finding the networks not
equivalent (run 37 record). Every other check of the command passed:

============= ===========================================================================
Check         Result
============= ===========================================================================
slack         setup +0.225 ns (``u_dsp_ctrl.dec_phase`` to FIFO 2's word registers),
              clk_fab +0.408 ns (``fab_out_ready`` to ``fab_out_data[0]``), hold
              +0.125 ns (fast, a FIFO 1 scan path), output hold +0.167 ns (fast)
electrical    0 pins over; worst slew ``wire4680/A`` 1.818 ns against 2.507 ns
clocks        port skew clk_dsp 0.062 ns, clk_fab 0.104 ns (slow)
crossings     pass, every crossing listed
mutants       76.7% (23 of 30, open under the ``tool:`` row), 19 of 20 in control logic
ir            0.146% (VDD), 0.139% (VSS)
power         263.7 mW (workload, typical)
goals         die 6,610,902 um2 (at most 6,611,000)
lvs, drc      pass
============= ===========================================================================

The port clock step's estimate after its move (0.081 ns) and the extracted
layout (0.062 ns) now agree within 0.02 ns, against 0.2 ns in run 34.

The layout picture of run 36 is ``36_linnet_dec.png`` (also ``linnet_dec.png``).

Flow timing against sign-off
----------------------------

============ ============================ ============================
Level        Flow's last reading          Sign-off
============ ============================ ============================
dec_channel  setup +0.239, hold +0.043    setup +0.240, hold +0.044
linnet_dec   setup +0.225, hold +0.125    setup +0.225, hold +0.125
============ ============================ ============================

Both within 1 ps of sign-off, at the slow corner for setup and the fast
corner for hold.

Project checks
--------------

======================= ===================================================================
Check                   Result
======================= ===================================================================
xprop                   Pass on the RTL and the synthesized netlists, 0 unknown of 653 samples
scan shift              Pass: both partition chains (2,958 flip-flops) and all ten chains of
                        the top (13,390)
flat timing             Pass in func and shift at slow and fast: setup +0.054 ns, hold +0.012
                        ns (kit Liberty, see below)
TopMetal2 spacing       Pass. TM2.bR does not apply, because none of the 60 TopMetal2 shapes
                        is wider than 5 um
strict antenna          Pass, 0 items at both levels
shared IR               Pass, 0.319% on VSS (3% allowed)
clock trees             Pass; largest skew 0.768 ns in the partition and 2.313 ns at the top
                        against the partition pins
floorplan               Pass, 52.9% and 51.2% (above)
internal checks         Pass in all 12 bench runs
table port proof        Pass
======================= ===================================================================

``make signoff`` ended with no make error. Every project check of this commit
passed, among them the floorplan check's second reading and the strict
antenna reading at the partition, which runs 24 to 34 did not all pass,
and the partition gave SIGNOFF PASS, with the top open on the mutant bar
alone. The xprop run, the internal checks and the table port proof read
the RTL or the synthesized netlists, not the layouts. The floorplan check
ran on the partition only. The top's channel width and keep-out clearance
are read from the top's DEF.

Flat timing and the Liberty revision
------------------------------------

The flat check reads the kit's cell Liberty (revision 0.1.4); the flow,
the views and the sign-off command read the flow platform's copy (revision
0.1.3). To split the flat figures from the revision, the flat session was
run again on run 36's layouts with only the cell Liberty changed to the
platform's copy (a diagnostic session, not a check of the project), and
on run 34's layouts for the path that its record named:

=========================== ============================== ==============================
Path                        Kit Liberty (0.1.4)            Platform copy (0.1.3)
=========================== ============================== ==============================
run 36 worst setup          +0.054 ns (``dec_phase`` to    +0.225 ns, the same path;
                            FIFO 2's word registers)       the top's sign-off: +0.225 ns
run 36 clk_fab setup        +0.309 ns                      +0.408 ns; sign-off: +0.408 ns
run 36 worst hold (fast)    +0.012 ns (partition 3,        +0.053 ns; partition
                            ``low_pair_q[10]`` to          sign-off +0.044 ns, elsewhere
                            ``read_data_q[23]``)
run 34 hold, partition 3    +0.002 ns                      +0.034 ns; partition sign-off:
``address_q[7]`` to M0                                     +0.032 ns
=========================== ============================== ==============================

On the same Liberty, flat timing equals the top's sign-off on setup (both
slow-corner figures) and reads run 34's partition path within 2 ps of the
partition's sign-off; its worst hold of run 36 (+0.053 ns) lies above the
partition's sign-off figure (+0.044 ns, an input path that the top drives
through its own logic in the flat netlist). The setup gap between the flat
check and sign-off is therefore the Liberty revision alone. The worst hold
path on the platform's copy is not a path that either level's sign-off
reports. On run 34's hold path the kit's revision gives the launching
clock branch about 1% less delay and the capturing branch about 1% more,
with different pin capacitances. On run 36's worst setup path it gives the
launching branch about 1% more and the capturing branch about 1.2% less,
and most of the 0.171 ns (about 0.137 ns) lies in the data path's cells.
The cause that run 34's record first gave (the slew of the top's tree at
the partition's clock pin) was wrong, and that record now says so. The
design passes on both revisions, with 12 ps of hold and 54 ps of setup
left on the kit's.

Release runs and hand-off
=========================

``signoff run --release`` with its own output folder: partition
``SIGNOFF PASS`` (30 checks), top ``SIGNOFF FAIL`` on the mutant bar alone
(30 checks pass). Both release runs left out the kit's extra DRC rules
(the command runs them in a release only below 10,000 cells); the
partition's recorded run ran them. No run checked the kit's density rules,
since neither level carries metal fill.

``make DESIGN=dec_channel handoff HANDOFF_RUN=36`` ended with every check
passed: the partition's Liberty views read the boundary slacks of the
layout within 1.6 ps at each corner (limit 20 ps), both LEFs match their
layouts' ports, both netlists are identical to the sign-off runs' and
passed their equivalence and LVS there. Release 1.6 rests on run 36.
