===============================
Run 03: top placement
===============================

The top was placed with views of the placed partition. Its outline is set
by the width of four partitions, three 25 um channels and 40 um margins
(3,636 um), which exceeds 2 x (1,304.10 + 100) / 0.8 = 3,510 um, so the die
is 3,636 x 1,818.18 um and partition 3 ends 110 um below the 909 x 363.6 um
keep-out.

================================ ============= ==========
Constraints                      Setup WNS     TNS
================================ ============= ==========
Flow SDC                         -3.10 ns      -81.9 ns
Functional mode SDC              -0.17 ns      -0.36 ns
================================ ============= ==========

Every failing path with the flow SDC started at ``scan_mode``, which had a
quarter-period input delay and reached each partition's ``rst_n`` through
the reset bypass mux. scan_mode is static in both timed modes, so the flow
SDC now holds it at 0 by case analysis.

In functional mode two paths missed. The reset synchronizer output to
``u_chan3/rst_n`` missed by 0.166 ns, because the partition view, written
before the partition's clock tree, asked for 0.975 ns with 2.08 ns of
unbuffered clock net in it. The views are now written from the final
layout. ``fab_out_ready`` to the outbound data register missed by 0.002 ns
through an o21ai_1 driving 0.133 pF, which repair after the tree covers.

The global route of the top had no overflow. Row utilization is 11.7%,
since the partitions set the size.
