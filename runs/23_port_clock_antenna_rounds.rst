====================================================================
Run 23: port registers' clock near the mean, strict antenna rounds
====================================================================

Run 23 rebuilt the top at 8 threads from a clean top build folder in a
clean clone of main, on run 19's partition, as runs 20 to 22 did. The
partition's inputs (RTL, its constraints and its flow, and every shared
flow script as the partition runs it) are unchanged since run 19's commit
b72320c, so its build folder was copied from run 19 and not built again.
The top was synthesized and placed at commit 887e662; the tree step stopped
on a variable that the flow could not see (the step is sourced inside a
procedure), and the run went on from the tree at commit 2dbb610, which
changes only that line. The stages up to placement read no file that the
two commits differ in. The run was ``make DESIGN=linnet_dec final`` and
``make DESIGN=linnet_dec report-final picture``, then the sign-off command
on the top with ``--record``, with the partition's sign-off run of run 20
(same layout) for the top's LVS, ``signoff run --release`` on the top, and
the project's checks. The top took 53 min to GDS from the tree.

Changes
=======

Three changes to the top's flow, each for a cause found in runs 20 to 22.

- Partition reset route (commit 812251a): the scan bypass gates sit beside
  the partition reset registers, and the drivers of the gates' shared
  inputs are sized to 8, as in run 22.
- Port skew (commits d5c9e9c and 2dbb610): after the tree is built, a
  branch whose port registers arrive more than 0.25 ns after their clock's
  mean at the slow corner is fed from a higher level of the tree. The
  step tries each of the three lowest tree buffers above the worst port
  register on each net up to six levels above its own input, and keeps the
  choice that brings the worst port register nearest the mean. It leaves
  out ``scan_en``, ``scan_mode`` and ``scan_in``, which func holds or
  leaves untimed, and the resets, which reach only their synchronizers, so
  it counts 32 port registers on clk_dsp where sign-off counts 33, and 286
  on clk_fab as sign-off does.
- Antennas (commit 887e662): a stage before fill (``make antenna-eco``,
  run by the top's ``eco-fill``) writes the top's own routed layout with
  the partitions' cells left empty, reads it with the project's strict
  antenna reading, places a diode beside each flagged cell on each of its
  input nets that reaches beyond 20 um, and routes every net again, for
  up to two rounds. On run 20's routed layout, the one that had failed
  the strict check, the first reading found the same three gates (28
  items), the round placed 7 diodes beside the 3 cells, and the second
  reading was clean; the flow's extraction then read setup +0.269 ns and
  hold +0.105 ns, against +0.250 and +0.108 ns before. The reading of the
  top's own layout takes 4 min, against 25 min with the partitions.

Result
======

The placement and tree were those of run 22, and the port clock step read
the worst port register of clk_dsp 0.621 ns after the mean on placement
estimates. It fed ``clkbuf_5_21_0`` (above the south strip's drop) from
the net of ``clkbuf_2_2_2``, which skips five buffers, and read 0.100 ns.
clk_fab's worst port register was 0.159 ns from the mean, and nothing was
moved on it.

The ECO rounds read (flow's mode, setup and hold in ns, pins over the slew
and load targets):

===== ============================= =============================
Round Before                        After
===== ============================= =============================
1     +0.203, +0.069, 39 and 0      +0.218, +0.072, 30 and 0
2     +0.218, +0.072, 30 and 0      +0.231, +0.071, 25 and 0
3     +0.231, +0.071, 25 and 0      +0.295, +0.059, 30 and 0
===== ============================= =============================

Round 2 was kept (fewest pins over the targets). The strict antenna reading
of the kept layout was clean at the first reading, so the antenna stage
placed no diode in this run.

The sign-off command gave the top SIGNOFF OPEN on mutants alone:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  slack        36 of 36 items passed, 202 s
   OPEN  mutants      1 of 2 items passed, 729 s
   PASS  lvs          10 of 10 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1267 s
   SIGNOFF OPEN linnet_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

================================== ============ ========= ========= =========
Figure (func, slow unless named)   Run 23       Run 22    Run 20    Run 19
================================== ============ ========= ========= =========
Setup                              +0.231 ns    +0.287    +0.250    +0.204
Hold (fast)                        +0.068 ns    +0.084    +0.108    +0.102
Port skew, clk_dsp                 0.242 ns     0.505     0.417     0.392
Port skew, clk_fab                 0.118 ns     0.081     0.103     0.088
Placed cells                       13,151       13,170    13,228    13,296
================================== ============ ========= ========= =========

The port skew of clk_dsp is now set by the earliest port register
(``u_bist_ctrl.test_addr[0]``, 2.792 ns against a mean of 3.034 ns), and
the ``bist_fail`` registers moved up with their branch: the worst hold is
now the ``bist_fail[13]`` output at fast (+0.068 ns, against a hold budget
of 0 ns), where run 20's was +0.108 ns. The worst setup path is the
``fab_in_valid`` input into ``u_cfg_cdc.op_data[7]``, as in run 20. The
flow's final report read +0.231 ns of setup in func at slow and +0.068 ns
of hold at fast, as sign-off did.

The partition resets, timed on the final top at slow in a session that
does what the flow's final report does (the flow's extraction, the func
mode file read ahead of the flow's constraints), read +1.731, +2.185,
+2.189 and +2.219 ns into ``u_chan0`` to ``u_chan3`` (run 19: +0.63 ns into
``u_chan0``).

The top's mutants give the same seven survivors (23 of 30) with sign-off
1.6d, and the item stays under its ``tool:`` row.

The top's release run failed on mutants alone (30 checks passed). The
project's checks all passed on run 23's top with run 19's partition: xprop
on the RTL and the synthesized netlist, scan shift through all ten chains
(13,342 flip-flops), flat timing in both modes and corners (setup +0.018
ns, hold +0.019 ns), TopMetal2 spacing, the strict antenna reading at both
levels (no item), shared IR 0.262% on VSS (top 0.144%), the clock trees
(largest skew 2.397 ns at the top, against 2.743 ns in run 19), the
partition's floorplan and utilization (52.1%) and the internal checks in
all twelve runs. ``make DESIGN=dec_channel handoff HANDOFF_RUN=23`` then
built every hand-off view with every check passed, from run 23's top and
its sign-off run and from run 19's partition layout with its sign-off run
of run 20.

Weaknesses
==========

A directed probe of this record, the release notes and the two new steps
found the figures above consistent with the run's reports, and found these
cases that the steps would pass over or mishandle on another layout. None
acted on run 23.

- Port clock step: it only feeds branches from higher levels, so it makes
  registers earlier and cannot correct an early one; run 23's sign-off port
  skew (0.242 ns) is on an early register, ``u_bist_ctrl.test_addr[0]``,
  where the step had read the worst at 0.100 ns on placement estimates.
  It judges a move on the port registers alone, at slow, without the slew
  and load of the longer net or the skew of the branch's other registers,
  and reports no timing around it (hold before repair read -0.43 ns
  against run 22's -0.69 ns). It follows plain buffers only, so a branch
  behind an inverter or clock gate gets no candidate. It counts 32 port
  registers of clk_dsp where sign-off counts 33. A missed target is a
  warning, not a stop. A buffer whose net also drives a port would count
  as unloaded and be removed, and removed buffers are not logged (none was
  removed in run 23).
- Antenna rounds: a flagged cell gets diodes only on its signal nets whose
  pins span more than 20 um, so a flagged clock pin, or a net whose pins
  lie close but whose wire detours, gets none, and with other diodes
  placed no message says so. A round reports the extracted timing after
  its reroute but not before, and does not stop on a worse result or on
  routing violations left by the router. A layout still flagged after two
  rounds goes on to fill and GDS with a message; the kit's deck in
  sign-off passes such gates, so only the project's antenna check fails.
  The reading of the top's own layout leaves the partitions' cells empty,
  so gates inside a partition are not judged and gates that a partition
  drives are judged without its driver.

After release 1.4 (tag on d14e726) the two steps changed on main, and no
run has built them yet. The diode round puts a diode on every routed input
net of a flagged cell, clock nets included, stops on a flagged cell with no
routed input and on routing violations left after the reroute, and writes
the extracted slack before the reroute beside the one after. On run 20's
routed layout it placed 11 diodes beside the 3 cells (two of them on leaf
clock nets), the second reading was clean, and it read setup +0.250 ns and
hold +0.108 ns before, +0.266 ns and +0.107 ns after. The port clock step
counts a net's ports among its loads before it removes a buffer, logs each
removal, and stops on a clock with no arrival at its corner; on run 22's
tree it made the same move to the same 0.100 ns. The 33rd port register
of clk_dsp was not found: counting the resets as port paths still gives
32. The other cases above stay as listed.

Decision
========

Release 1.4 takes run 23's top with run 19's partition. At release 1.4 the
layout picture ``runs/linnet_dec.png`` was run 23's, and the top's rows of
``runs/signoff.csv`` were its sign-off run's; later runs replaced both.
