====================================================================
Run 31: partition signed off on the decoded readback select
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone
of commit 3502cc5 with an empty build folder, as one command with no step
by hand, and no file of the clone's checkout was changed while it ran. It
started at 03:08, the sign-off runs ended at 04:53, and the project's checks
followed. Beside it, the floorplan check ran on the routed partition once
it was written, and the shared IR, clock tree, internal and table port
checks once the sign-off runs had ended, each with its own output. The
clone had the locked limits beside it, so the sign-off command's lock
check ran at both levels and passed. ``signoff run --release`` ran at the
partition after the recorded runs, with its own output folder. It did not
run at the top, whose recorded run failed.

It builds the decoded readback select with the readback grouped by macro
and band (runs 27 and 28), the clock fanout check that sets antenna diodes
aside (run 28) and the second span repeater for nets to macro pins (runs 29
and 30), on the partition outline and table write nets of run 26.

Partition
=========

Synthesis gave 16,336 cells (264,160 um2), 272 fewer than run 27's netlist
and 360 fewer than run 24's. The outline rule took a core of 865.44 x
1,258.74 um (die 870.24 x 1,266.30 um, 1,101,985 um2), expected at 52.9%
over the rows and 51.2% over the core less the macros and halos. The span
repeater step put 136 repeaters in the columns and one buf_8 at the far
mouth, on the net to M1's A_WEN. Global routing ended with no overflow and
detailed routing with no violation.

The routed layout read setup +0.147 ns and hold +0.052 ns in the flow's
mode with no slew or load miss, so each of the three ECO rounds copied its
input and round 0 was kept. The flow's final report read setup +0.181 ns at
slow (func), where the table readback path no longer leads: the worst path
runs from ``rst_n`` to the datapath clock gate's enable.

The worst setup path of the flow's final report (func, slow, extracted),
shortened:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_dsp)
                               2.500    4.949 ^ input external delay
        3    0.166    0.081    0.170    6.353 ^ span_repeater_54/X (sg13g2_buf_16)
        8    0.037    0.130    0.206    7.138 ^ fanout1236/X (sg13g2_buf_2)
        1    0.290    1.429    1.076    8.214 v _24945_/Y (sg13g2_nand2_2)
                      1.456    0.164    8.378 v u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
                               0.853    9.363   clock network delay (propagated)
                                        0.181   slack (MET)

The clock gate's enable takes ``rst_n`` across the span, and its last gate
drives 0.29 pF at 1.43 ns of slew, inside the cells' limit of 2.5 ns; the
gate's own clock arrives 1.6 ns before the registers' (0.853 ns against
2.449 ns), as the gate sits at the root of the datapath branch.

The sign-off command's recorded run and its release run:

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

============= ===========================================================================
Check         Result
============= ===========================================================================
slack         setup +0.181 ns (``rst_n`` to ``u_clock_gate.u_cell/GATE``), hold +0.052 ns
electrical    0 pins over; worst slew M3's A_DIN[57], 0.549 ns against 0.595 ns
clocks        port skew 0.165 ns (slow), clock pin slew 36.7 ps (typical)
mutants       90% (27 of 30), 18 of 20 in control logic
ir            0.149% (VSS), 0.117% (VDD)
power         61.27 mW (workload, typical)
goals         die 1,101,985 um2 (at most 1,135,000)
lvs, drc      pass, DRC with the kit's 862 KLayout rules
============= ===========================================================================

The partition's five surviving mutants are each caught by an internal
check with its fault patch (``tests/cases/faults/README``).

The floorplan check reads the routed layout at 52.6% over the rows and
50.9% over the core less the macros and halos, which misses the window of
51% to 53% by 0.06 point:

.. code-block:: text

   utilization 52.6% routed over the rows (18909 cells, 353739 um2 over 671876 um2, final.odb)
   utilization 50.9% routed over the core less the macros and their halos (353739 um2 over 694412 um2)
   utilization 47.7% placed over the rows (17884 cells, 320263 um2 over 671876 um2, placed.odb)
   utilization 46.1% placed over the core less the macros and their halos (320263 um2 over 694412 um2)
   FAIL routed utilization 50.9% over the core less the macros and their halos outside 51% to 53%

The outline rule expected 355,597 um2 of routed cells from a growth of
1.152 over the netlist as placed, and the layout holds 353,739 um2, a
growth of 1.1458 (run 29: 1.1482), since no ECO round had anything to
repair. Both readings pass together only between 52.7% and 53.0% over the
rows. On run 31's cell area a core one row shorter would read 52.9% and
51.2%; on run 29's it would read 53.0% over the rows, at the upper edge.
The window is about 2,000 um2 of routed cell area wide, and routed areas
on one netlist differed by 708 um2 between runs 29 and 31.

The layout picture of run 31 is ``31_dec_channel.png`` (also ``dec_channel.png``).

Top
===

The top was built on run 31's partition. The port clock step fed three
branches from higher levels, and on placement estimates read the worst
clk_dsp port register 0.774 ns from the mean before and 0.147 ns after.
The ECO rounds read setup +0.406, +0.422, +0.472 and +0.385 ns in the
flow's mode, and round 2 was kept; its slew count (23) is of pins on the
constant ``scan_mode`` net, as in runs 23 and 24. The strict antenna
reading was clean at the first antenna round.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 123 s
         fail port_skew/func/slow_1p08V_125C/clk_dsp: 0.56742 ns (at most 0.5), u_bist_ctrl.bist_fail[15]$_SDFF_PN0_/CLK at 2.32, mean 2.888; 30 of 33 port registers over
   OPEN  mutants      1 of 2 items passed, 505 s
   SIGNOFF FAIL linnet_dec (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, faults, record

Every other check passed, among them crossings (the scan chains now end
clear of the fab reset synchronizer's first stage), setup +0.472 ns
(``fab_out_ready`` to ``u_out_framer.fab_out_data[0]``), hold +0.050 ns,
electrical, LVS, DRC, antenna, IR (0.145%), levels and goals (die
6,610,902 um2). The mutants are the same seven survivors (23 of 30) as in
runs 19 to 24, under the ``tool:`` row.

The port skew is on an early register: ``bist_fail[15]`` arrives 0.567 ns
before the mean of the 33 clk_dsp port registers at slow, 0.330 ns at
typical and 0.211 ns at fast. The port clock step moves branches earlier
only, judged on placement estimates, and its move of ``wire4289`` (the
memory test fail registers' branch) two levels up left those registers
early once the layout was extracted. This is the open item of the port
clock step (it cannot make a register later, and counts 32 port registers
where sign-off counts 33); in run 24 the step's move left 0.242 ns. The
step was not changed in this session.

The layout picture of run 31 is ``31_linnet_dec.png`` (also ``linnet_dec.png``).

Project checks
==============

The project's checks of commit 3502cc5 on run 31's layouts:

======================= ===================================================================
Check                   Result
======================= ===================================================================
xprop                   Pass on the RTL and the synthesized netlists, 0 unknown of 653 samples
scan shift              Pass: both partition chains (2,958 flip-flops) and all ten chains of
                        the top (13,390)
flat timing             **Fail**: func and shift at slow pass (setup +0.316 ns, hold +0.028
                        ns); at fast, hold -0.018 ns in both modes on ``bist_fail[7]``, whose
                        output budget follows a reference register inside ``u_chan1``
TopMetal2 spacing       Pass, 0 TM2.bR faults
strict antenna          Pass at both levels, 0 items
shared IR               Pass, 0.281% on VSS (3% allowed)
clock trees             Pass; largest skew 0.766 ns in the partition and 2.364 ns at the top
                        against the partition pins; worst clock slew 0.528 ns and 0.412 ns at
                        slow, reported only, since the constraints set no clock slew limit
floorplan               **Fail**: 50.9% over the core less the macros and halos (above)
internal checks         Pass in all 12 bench runs
table port proof        Pass (``checks/table_port_equiv.sh``)
======================= ===================================================================

The internal checks and the table port proof were run on the clone by
hand once the sign-off runs had ended, with their own output folders, since
the table port proof is not among the project checks of commit 3502cc5;
``make signoff`` also runs the internal checks itself.

The flat hold miss has the cause of the top's port skew: ``bist_fail[7]``
is clocked from ``wire4289``, the branch that the port clock step fed two
levels up, so the register launches 0.26 ns before the partition register
that its output budget follows (1.021 ns against 1.282 ns at fast), and
the output's hold budget of 0 ns is missed by 0.018 ns. The sign-off
command's top run, which reads the partition through its views, passed
hold at every corner (worst +0.050 ns; output hold +0.191 ns at slow).

Not run
=======

The top's release run and the hand-off views (``make handoff``) were not
run. The top was not rebuilt for its port skew and flat hold misses.
