==================================================================
Run 22: bypass gates beside the reset registers, drivers sized
==================================================================

Run 22 rebuilt the top at 8 threads from a clean top build folder, on run
19's partition, as runs 20 and 21 did. Its flow is that of commit 812251a:
the scan bypass gates of run 21 placed beside the partition reset
registers, and the drivers of the gates' two shared inputs sized to 8. It
was built from a clone in which that change was committed on its own,
before it landed on main as 812251a, and its sign-off row is not in
``signoff.csv``. The run was ``make DESIGN=linnet_dec final`` and
``make DESIGN=linnet_dec report-final picture``, then the sign-off command
on the top with ``--record``, with the partition's sign-off run of run 20
(same layout) for the top's LVS, and ``signoff run --release`` on the top.
The project's checks were started and stopped with the session; of them,
only the strict antenna check was run afterwards on the final layout, and it
passed (no item).

Change
======

Run 21 failed sign-off electrical on the net behind the bypass gates' B1
inputs, ``scan_mode`` and ``rst_dsp_n`` combined by a nand2 and an inv_1,
since no repair sizes the driver of a net that is constant in every timed
mode. After the gates move, the flow now sizes the inverter or buffer
driving each of the gates' shared inputs to 8 (one of the two needed it).

Result
======

The sign-off command passed electrical, and failed the top on the port
skew of the clock check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_dsp: 0.50473 ns (at most 0.5), u_bist_ctrl.bist_fail[4]$_SDFF_PN0_/CLK at 3.556, mean 3.052; 2 of 33 port registers over
   SIGNOFF FAIL linnet_dec (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, faults, record

Setup was +0.287 ns and hold +0.084 ns, and the port skew of clk_dsp at
typical and fast and that of clk_fab at every corner passed. The port skew
of clk_dsp had been 0.392, 0.417 and 0.348 ns in runs 19, 20 and 21, each
time on a memory test port register arriving after the mean.

Cause
=====

``clk_dsp`` enters on the south edge, runs through the latency delay
buffers and then up to the tree's root, and the tree's branches run in the
north strip above the partitions. The memory test port registers (the 16
``bist_fail`` registers and the command registers behind the ``bist_*``
inputs) sit on the south edge beside their pins and the partitions'
memory test pins. The branch buffer of the ``bist_fail`` registers (``clkbuf_5_21_0``) sat at y = 1,342 um and drove a 1.3 mm
drop to a repeater at y = 23 um, which fed five leaf buffers spread over
1,000 um of the south strip. The port registers of clk_dsp are thus the
latest of its registers in every run, by 0.35 to 0.50 ns, and which side
of 0.5 ns they fall is left to chance.

Decision
========

The flow gained a step after the tree (commit d5c9e9c, fixed in 2dbb610)
that feeds a branch from a higher level of the tree when port registers
arrive more than 0.25 ns from the mean at the slow corner. Run 23 builds
this run's placement again with it.
