===========================================================================
Run 21: scan bypass gates beside the reset registers (failed, taken back)
===========================================================================

Run 21 rebuilt the top at 8 threads from a clean top build folder in a
clean clone of commit d1092b4, on the partition of run 19, as run 20 did.
It ran ``make DESIGN=linnet_dec final`` and ``make DESIGN=linnet_dec
report-final picture``, then the sign-off command on the top with
``--record``, with the partition's sign-off run of run 20 (same layout) for
the top's LVS, then ``signoff run --release`` on the top and the project's
checks.

Cause
=====

Each partition reset register is placed beside its partition's ``rst_n``
pin, so that the reset leaves from a register next to the pin. The gate
behind each register that passes ``rst_dsp_n`` in scan mode was left to
the placer, which pulled the four gates to their shared scan_mode inverter
near the centre of the south edge. In run 20 the reset of ``u_chan0`` went
from its register at x = 63 um to its gate at x = 1,689 um and back
(+0.738 ns in func at slow, against +1.377 to +1.899 ns for the other
partitions).

Change
======

Commit d1092b4 placed each gate just east of its register after global
placement. The gates stayed there (``u_chan0``'s at x = 80 um), and the
reset slacks at slow rose to +1.610, +2.180, +2.274 and +2.344 ns.

Result
======

The ECO rounds read (flow's mode, setup and hold in ns, pins over the slew
and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.279, +0.115, 46 and 0      -0.316, +0.108, 40 and 0
2     -0.316, +0.108, 40 and 0      +0.249, +0.107, 38 and 0
3     +0.249, +0.107, 38 and 0      +0.251, +0.107, 38 and 0
===== ============================= =============================

Round 1's reroute left the FIFO readback path into
``u_out_framer.fab_out_data[20]`` at -0.316 ns, behind buf_1 fanout buffers
at 0.82 to 0.87 ns of slew, and round 2's slew repair sized them up (+0.249
ns). A session that replayed round 2 on its input read -0.316 ns before
and +0.26 ns after the slew repair alone, on the same extracted
capacitance. Round 3 was kept: setup +0.251 ns and hold +0.107 ns in func,
the worst path on FIFO 3's word enables.

The sign-off command failed the top on electrical:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 198 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _06853_/B1 2.888 ns (at most 2.507), _06854_/B1 2.885 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 6 pins over; worst _06853_/B1 2.888 ns (at most 2.507), _06854_/B1 2.885 ns (at most 2.507)
   SIGNOFF FAIL linnet_dec (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

The six pins are the loads of one net, ``scan_mode`` and ``rst_dsp_n``
combined by a nand2 and an inv_1 (``_06842_``) near the centre, which feeds
input B1 of every bypass gate. With the gates at the partition pins the net
spans the top. It is constant in every timed mode (low in func and in the
flow's mode, high in shift), so no repair step sees a slew on it, and the
inv_1 was never sized.

The top's release run failed on electrical and mutants. The project's
checks passed but for the strict antenna check, which found one gate of
the top at a ratio of 202.1 (8 items over its layers, against three gates
in run 20 and none in run 19): xprop on the RTL and the synthesized
netlist, scan shift through all chains (13,342 flip-flops), flat timing in
both modes and corners (setup +0.018 ns, hold +0.018 ns), TopMetal2
spacing, shared IR 0.258% on VSS, the clock trees (largest skew 2.645 ns at
the top), the partition's utilization and the internal checks in all
twelve runs.

Decision
========

The change was taken back (commit 191102e), so the release stays on run 20.
Placing the gates and sizing the drivers of their shared inputs must be
built together, and was not built for this release. The flow's own final
report does not list the slew either, since the net is constant in the
modes that it times.
