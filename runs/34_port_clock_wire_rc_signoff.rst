====================================================================
Runs 32 to 35: port clock step on calibrated clock wires
====================================================================

Runs 32 to 35 follow run 31, whose top failed the sign-off clocks check on
a port register left early by the port clock step, and whose partition
missed the floorplan check's utilization window by 0.06 point.

Cause of run 31's port skew
===========================

The port clock step judges clock arrivals on placement estimates. The
platform gives clock wires 2.49 ohm/um, close to Metal2, while the router
lays the top's clock mostly on Metal3 and Metal4 (31.6 mm and 15.7 mm of
its 62 mm in run 31; Metal2 10.1 mm, Metal5 4.3 mm). On run 31's routed
top, the clock arrival of each of the 1,252 clk_dsp registers was read
relative to the mean with placement estimates and with the sign-off
command's slow parasitics (``openroad``, one corner loaded):

========================= ==================== ==================== ===================
Clock wire estimate       RMS error (ns)       worst error (ns)     memory test fail
                                                                    registers (ns)
========================= ==================== ==================== ===================
platform (Metal2-like)    0.097                0.554                0.493 late
Metal2 and Metal3         0.109                0.644                0.577 late
Metal3 and Metal4         0.034                0.204                0.101 late
Metal4 and Metal5         0.035                0.190                0.074 late
========================= ==================== ==================== ===================

The step read the memory test fail registers' 1.3 mm branch about 0.5 ns
too late against the mean, moved it up, and the extracted layout had them
0.567 ns early. The step now estimates clock wires on Metal3 and Metal4
(``PORT_CLOCK_WIRE_LAYERS``), the layers that carry most of the top's
clock, and the platform's values stand again after it. It also counts the
reset synchronizers' port registers, as sign-off does (33 registers of
clk_dsp, where it counted 32).

Run 32 (commit 2166ebc, stopped)
================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 2166ebc, at 8
threads, with the port clock step change and the outline rule's growth at
1.147 (the mean of runs 29 and 31 on the current netlist). The outline
rule took a core one row shorter than run 31's (865.44 x 1,254.96 um, die
870.24 x 1,262.52 um, 1,098,695 um2), expecting 53.0% over the rows and
51.2% over the core less the macros and halos. The routed partition read
setup -0.719 ns after detailed routing; ECO round 1 took it to +0.249 ns
(hold +0.032 ns) and rounds 2 and 3 copied it. The floorplan check, run by
hand on the routed partition, read 52.9% and 51.2%, both inside the window.
The run was stopped during the top's ECO rounds once run 33 had shown the
scan_mode slew miss below; its partition repeats exactly in run 34.

Run 33 (top rebuilt from run 31's placement)
============================================

The top of run 31 was taken from its placed database through the tree,
routing, ECO rounds and GDS again with the new port clock step, at 6
threads, on run 31's partition. The step read the worst clk_dsp port
register 0.361 ns from the mean and fed three branches from higher levels
(0.174 ns after). ``signoff run --only clocks,timing`` then read the port
skew at 0.218 ns, but failed electrical:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst _06848_/A 2.694 ns (at most 2.507)

The seven pins are the loads of the top's ``scan_mode`` net: one buf_2
port buffer, which the routing step adds, drives 4.2 mm of wire to the four
partitions and the reset bypass gates. The flow's constraints hold
``scan_mode`` at 0 by case analysis, and repair_design passes over a net
that case analysis holds constant, so the ECO rounds' slew count (23 to 42
in runs 23 to 31) never fell there; run 31's sign-off read these pins
under the limit. In a session on run 33's layout, repair_design left the
net as it was, and with the case analysis removed it sized the port buffer
to buf_8 and added wire buffers. The routed ECO rounds now free the ports
in ``ECO_FREE_CASE_PORTS`` (the top: ``scan_mode``) for repair_design alone
and hold them at 0 again for timing repair. The ECO rounds run again on
run 33's layout with that change: the slew count fell from 29 to 4, and

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed      (port skew 0.220 ns)
   PASS  slack        36 of 36 items passed      (setup +0.330 ns, hold +0.091 ns)

The project's flat timing check on run 33's top and run 31's partition
passed in both modes and corners (setup +0.172 ns, hold +0.020 ns).

Run 34 (commit da8d318)
=======================

``make signoff SIGNOFF_ARGS=--record`` ran at 8 threads in a clean clone of
commit da8d318 with an empty build folder, as one command with no step by
hand, and no file of the clone's checkout was changed while it ran. It
started at 07:05, and the sign-off runs and project checks ended at 09:55.
The clone had the locked limits beside it, so the sign-off command's lock
check ran at both levels and passed. ``signoff run --release`` ran at both
levels after the recorded runs, each with its own output folder.

Partition
---------

The partition repeats run 32's exactly (same ECO reports, floorplan and
figures): 16,336 synthesized cells, core one row shorter than run 31's,
18,921 cells and 353,630 um2 routed.

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

============= ===========================================================================
Check         Result
============= ===========================================================================
slack         setup +0.249 ns (``rst_n`` to ``u_clock_gate.u_cell/GATE``), hold +0.032 ns
electrical    0 pins over; worst slew M3's A_DIN[58], 0.593 ns against 0.595 ns
clocks        port skew 0.174 ns (slow), clock pin slew 46.3 ps (typical)
mutants       90% (27 of 30), 18 of 20 in control logic
ir            0.180% (VSS), 0.097% (VDD)
power         61.27 mW (workload, typical)
goals         die 1,098,695 um2 (at most 1,135,000)
lvs, drc      pass, DRC with the kit's 862 KLayout rules
============= ===========================================================================

The floorplan check passes for the first time on both readings of a
layout that sign-off also passes:

.. code-block:: text

   utilization 52.9% routed over the rows (18921 cells, 353630 um2 over 668605 um2, final.odb)
   utilization 51.2% routed over the core less the macros and their halos (353630 um2 over 691141 um2)
   utilization 47.9% placed over the rows (17885 cells, 320262 um2 over 668605 um2, placed.odb)
   utilization 46.3% placed over the core less the macros and their halos (320262 um2 over 691141 um2)
   check-floorplan: dec_channel passed

The layout grew by 1.1455 over the netlist (the outline rule's 1.147).
Both readings lie 0.1 and 0.2 point inside the window; a layout 0.2% larger
would read 53.0% over the rows, at the window's upper edge.

The layout picture of run 34 is ``34_dec_channel.png`` (also ``dec_channel.png``).

Top
---

The port clock step read the worst clk_dsp port register (``bist_fail[5]``)
0.344 ns from the mean and fed two branches from higher levels, 0.183 ns
after. The ECO rounds read setup +0.269, +0.397 and +0.321 ns with 11, 11
and 6 slew misses in the flow's reading, and round 3 was kept; the
strict antenna reading was clean at the first antenna round.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 526 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The second line is the release run, which allows no open item. Every other
check of the command passed:

============= ===========================================================================
Check         Result
============= ===========================================================================
slack         setup +0.321 ns (``u_dsp_ctrl.dec_phase`` to FIFO 2's word registers),
              hold +0.055 ns (fast), output hold +0.120 ns (``bist_fail[14]``, fast)
electrical    0 pins over; worst slew ``wire4254/A`` 1.886 ns against 2.507 ns
clocks        port skew clk_dsp 0.384 ns (``bist_fail[4]`` early), clk_fab 0.092 ns (slow)
crossings     pass, every crossing listed
mutants       76.7% (23 of 30, open under the ``tool:`` row), 19 of 20 in control logic
ir            0.146% (VDD), 0.139% (VSS)
power         263.8 mW (workload, typical)
goals         die 6,610,902 um2 (at most 6,611,000)
lvs, drc      pass
============= ===========================================================================

The port clock step's estimate (0.183 ns) and the extracted layout (0.384
ns, early) still differ by 0.2 ns on the moved branch; the step cannot
make a register later. The mutants are the same seven survivors as in runs
19 to 31.

The layout picture of run 34 is ``34_linnet_dec.png`` (also ``linnet_dec.png``).

Project checks
--------------

======================= ===================================================================
Check                   Result
======================= ===================================================================
xprop                   Pass on the RTL and the synthesized netlists, 0 unknown of 653 samples
scan shift              Pass: both partition chains (2,958 flip-flops) and all ten chains of
                        the top (13,390)
flat timing             Pass in func and shift at slow and fast: setup +0.161 ns, hold +0.002
                        ns (fast, inside ``u_chan3``: ``u_table_port.address_q[7]`` to M0's
                        ``A_ADDR[7]``)
TopMetal2 spacing       Pass, 0 TM2.bR faults
strict antenna          **Fail** at the partition: one gate (``hold2465/A``, net ``bist_wen``)
                        at a ratio of 200.7 on Metal5, TopMetal1 and TopMetal2 (6 items);
                        the top passes with 0 items
shared IR               Pass, 0.319% on VSS (3% allowed)
clock trees             Pass; largest skew 0.752 ns in the partition and 2.389 ns at the top
                        against the partition pins
floorplan               Pass, 52.9% and 51.2% (above)
internal checks         Pass in all 12 bench runs
table port proof        Pass
======================= ===================================================================

``make signoff`` ended with exit 2 for the strict antenna check. The flat
hold figure of +0.002 ns is a path inside partition 3 whose hold the
partition's own sign-off reads at +0.032 ns or more. It passes, with the
thinnest margin of any check in this run. The cause first given here, the
slew that the top's tree gives the partition's clock pin, was wrong: the
flat check reads the kit's cell Liberty (revision 0.1.4), and on the flow
platform's copy (revision 0.1.3), which sign-off reads, the same session
reads +0.034 ns on this path (run 36 record).

Run 35 (partition antenna rounds on run 34's layout)
====================================================

The partition's build had no antenna rounds (``ANTENNA_ROUNDS`` 0), since
every partition up to run 31 read clean. Turned on for run 34's routed
partition (``make DESIGN=dec_channel ECO_ROUNDS=0 eco-fill`` then ``gds``,
8 threads, in a copy of run 34's build folder), the rounds first stopped
before any reading: their layout allowed only the partitions to stay empty,
and the SRAM's bit-cell kit cells, which the platform allows, stopped the
stream. With that fixed (commit e4e4486), round 1 put one diode beside
``hold2465/A`` and routed every net again (setup +0.249 to +0.239 ns, hold
+0.032 to +0.043 ns in the flow's reading), and the second strict reading
was clean. The sign-off command on that layout (without the locked limits
beside the copy, so its lock check was not applicable):

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with setup +0.240 ns and hold +0.044 ns. The top was not rebuilt or signed
off on run 35's partition, and no clean ``make signoff`` has run with the
partition's antenna rounds yet.
