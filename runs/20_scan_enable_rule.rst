==============================================================
Run 20: the top's flow mode times scan_en by its stated rule
==============================================================

Run 20 rebuilt the top at 8 threads from a clean top build folder in a
clean clone of commit 4d80b7a, on run 19's partition. The partition's
inputs (RTL, its constraints and its flow) are unchanged since run 19, whose
partition repeated runs 17 and 18 exactly, so its build folder was copied
from run 19 and not built again. The run was ``make DESIGN=linnet_dec
final``, ``make DESIGN=linnet_dec report-final picture`` and ``make
signoff-runs SIGNOFF_ARGS=--record``, which signed off both levels and ran
the project's checks. The top took 1 h 02 min to GDS.

Cause
=====

The flow's own constraints leave ``scan_en`` free, so that shift paths get
hold repair, and timed its changes in one clk_dsp period from the mean clock
arrival. Neither sign-off mode times them: func holds ``scan_en`` at 0 and
shift at 1. On run 19's final top the flow's mode read +0.116 ns of setup at
slow on ``scan_en`` into ``u_chan0``, where func read +0.204 ns, and that
path was the worst endpoint of every ECO round of runs 18 and 19 (-0.092 ns
in run 18, where the rounds spent their setup repair on it).

Fix
===

*Linnet-DEC interface*, section 2.1, now states the rule for ``scan_en``:
both shift clocks at 40 ns, rising together at the ports, and ``scan_en``
changed 5 to 20 ns after a rising edge, with the next rising edge of each
clock at least 20 ns after the change. The top's flow mode times that rule:
input delay 5 to 20 ns from the port edge of each clock, the capturing edge
four periods after the launching one (``set_multicycle_path -setup 4``, hold
at the launching edge), and no path from the delay on one clock to registers
of the other. The rule is asserted as ``scan_en_settle`` in the scan shift
check, which now gives two capture edges with ``scan_en`` low and raises it
10 ns after the second, and in the internal checks of every testbench run.
Both were seen to fail on a bad input: the scan shift check with
``--scan-en-after 2`` on its small chain case, and the internal checks in
all twelve runs of a bench that pulses ``scan_en`` for 10 ns
(``tests/cases/faults/internal_scan_en_at_speed.patch``). The partition's
flow constraints still time ``scan_en`` in one clk_dsp period from its
budget, which is stricter than the rule; they were left so that the
signed-off partition is not rebuilt.

On run 19's final top, before this run, the flow's mode with the new
constraints read as func does (slack in ns):

=========== ============ ============ ============
Corner      Flow, before Flow, after  func
=========== ============ ============ ============
slow setup  +0.116       +0.204       +0.204
slow hold   +0.396       +0.396       +0.396
fast setup  +3.071       +3.071       +3.071
fast hold   +0.102       +0.102       +0.102
=========== ============ ============ ============

``scan_en`` itself then has +10.9 ns of setup into ``u_chan0`` and +2.87 ns
of hold at the top's registers.

Top
===

Synthesis gave 8,217 cells, as in run 19, and 13,228 were placed. The placed
timing in the flow's mode read +0.19 ns of setup (-0.02 ns in run 19, on
``scan_en``). The ECO rounds read, in the flow's mode (setup and hold in ns,
then pins over the slew and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.247, +0.114, 30 and 0      +0.218, +0.115, 25 and 0
2     +0.218, +0.115, 25 and 0      +0.250, +0.108, 23 and 0
3     +0.250, +0.108, 23 and 0      +0.238, +0.099, 23 and 0
===== ============================= =============================

Round 2 was kept. Its figures in the flow's mode equal the final func
figures below, so the rounds now judge the paths that sign-off times.

Final timing
============

From ``make report-final``, one mode and corner a session, slack in ns. The
sign-off command read the same figures.

=========== ====== ============ ============ ============ ============
Level       Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========== ====== ============ ============ ============ ============
linnet_dec  func   +0.250       +0.399       +3.044       +0.108
linnet_dec  shift  +2.925       +0.399       +6.411       +0.108
=========== ====== ============ ============ ============ ============

The worst setup path runs from ``fab_in_valid`` to
``u_cfg_cdc.op_data[7]`` on clk_fab (+0.250 ns).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS dec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 866 s
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The partition's figures repeat run 19's (setup +0.133 ns, hold +0.055 ns).
The top's are setup +0.250 ns, hold +0.108 ns (fast), 13,228 placed cells,
power 265.5 mW at typical and IR drop 0.141% on VSS. The top's mutants are
the same seven survivors as in runs 12 to 19. ``signoff run --release`` on
the partition: SIGNOFF PASS, 30 checks.

The release runs (``signoff run --release``, each with its own output
folder) ended:

.. code-block:: text

   SIGNOFF PASS dec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL linnet_dec (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Project checks
==============

``make signoff-runs`` ended with an error, because one project check
failed. The strict antenna check found three gates of the top over the
kit's ratio of 200, each reported on every layer from its first step up
(28 items, three of the lines shown):

.. code-block:: text

   antenna: linnet_dec, 28 items over the kit's limits, strict reading
     Ant.b_Metal2: ratio 202.3, limit 200
     Ant.b_Metal4: ratio 200.5, limit 200
     Ant.b_Metal4: ratio 200.3, limit 200
   antenna: FAIL, 28 antenna items in linnet_dec

The gates are the scan data inputs of two word registers of FIFO 2
(``word_q[7][4]`` and ``word_q[9][14]``, at 202.3) and the input of the
fanout buffer ``fanout2853`` (200.3 to 200.5). Run 19's top had none. The
sign-off command's antenna check, which reads the kit's deck, passes on the
same layout, and the flow's own antenna check (OpenROAD's model) ended at no
violation after the last ECO round. None of the three nets has a diode. On
the two FIFO nets the driver sits beside the failing gate, and the net runs
about 420 um to its other loads. The likely cause is that OpenROAD counts
the driver's diffusion for the gate, which the strict reading refuses at the
metal steps that only a higher metal joins to the driver. The third net, a
fanout net of seven pins, was not analysed further. ``repair_antennas
-ratio_margin 5`` on the final database also found no violation, so a margin
in the flow's repair does not reach these nets. The three nets
are not nets that the pre-route diodes cover (partition boundaries and top
input ports), so the same flow gives a different set of marginal nets on
each rebuild of the top.

The other checks passed: xprop on the RTL and the synthesized netlist (0
unknown of 653 samples); scan shift through both partition chains (2,946
flip-flops) and all ten chains of the top (13,342), with ``scan_en_settle``
judging the change at 10 ns after the edge and the next edges 30 ns after
it; flat timing in func and shift at both corners (setup +0.018 ns, hold
+0.018 ns on the kit's Liberty); TopMetal2 spacing (0 faults); shared IR
0.258% on VSS and 0.241% on VDD; the clock tree checks (largest skew 0.789
ns in the partition and 2.785 ns at the top against the partition pins);
the partition's utilization, 52.1% routed and 46.9% placed; the internal
checks in all twelve runs.

Decision
========

Run 20 shows the flow's mode and sign-off agreeing, but its top is not
released because of the antenna check, and release 1.3 stays on run 19. No
hand-off was built from run 20.

The top's reset to ``u_chan0`` runs from its register beside the
partition's pin to the scan bypass gate at x = 1,689 um and back (+0.738 ns
in func at slow, against +1.377 to +1.899 ns for the other partitions).
Run 21 placed each gate beside its register.
