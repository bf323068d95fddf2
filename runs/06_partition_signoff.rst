=================================================
Run 06: first routed partition and sign-off runs
=================================================

The partition went through scan stitching (two chains of 1,418 flip-flops),
the clock tree, routing, antenna repair and fill to GDS. The sign-off
command was run in full on that layout (snapshot of 20:35, signoff 1.6d),
and again on the first ECO of the routed database.

The first full run gave the results below. Checks not named passed or
failed only on rows of the pending list that no longer apply.

================= ===================================================================
Check             Result on the first routed layout
================= ===================================================================
drc, lvs          Pass (0 markers, 1,853 s for the deck)
routing, antenna  Pass (0 router violations)
bench, coverage,  Pass (partition 27 of 30 and 17 of 20 mutants)
mutants
parasitics        20 nets unrouted: the write data and field mask branches
                  (``table_south_*``) that the flow splits at band L1
equiv, rtl,       Not run: the final netlist could not be read because of those nets
gatesim, power
slack             Setup -2.733 ns from the readback field register to
                  ``tbl_rdata[1]``, hold -0.114 ns on A_ADDR at fast
electrical        59 pins over the slew limit, 7 over 300 fF (the table address
                  register driving four macros), scan_out without a port buffer
clocks            Clock slew 251.7 ps at typical on 3 read register clock pins (limit 150)
================= ===================================================================

Figures of that run: 18,525 placed cells, 346,674 um2 of cells,
clock latency 2.35 ns, skew 0.48 ns, utilisation_pct 65.3 (the sign-off
figure, which counts the macros).

The split nets were created in the database after routing had been
planned, so they were left out of the route; the flow now splits them
before global routing. The third ECO of the routed database then gave
setup -0.369 ns on one path (``chan_en`` to the clock gate's GATE pin),
no hold miss, 7 pins over the slew limit, 2 over 300 fF (306 fF at most),
``scan_out[1]`` without a port buffer and clock slew of 227.4 ps at
typical on 2 pins. drc and lvs were not repeated on the ECO layout.

The fourth ECO kept the routed database and rerouted every net on updated
guides without extracting parasitics in between, because extraction after
routing had dropped the router's patches (8,581 Metal2 Min_Area markers
in the third ECO's layout). The sign-off timing and layout checks on it
gave setup +0.125 ns and hold +0.040 ns at every corner, with the router's
markers gone. Still open on that layout: 13 pins over the slew limit at
slow (3.19 ns against 2.507 ns, on the readback select nets), 2 outputs at
306 fF, clock slew of 231 ps at typical on 2 read register clock pins, and
``scan_out[1]`` without a port buffer, which the flow now adds on a
rebuild. drc, lvs, ir, power and the function checks were not repeated on
it. The flow's own IR estimate read 39 mV (3.3%) worst on VDD, over the
partition's 2.0% share, and has not been judged by the sign-off command.
The partition's views were written from this layout, one corner per
session (clock insertion 0.76 to 1.06 ns at fast and 1.59 to 2.13 ns at
slow). The flow now carries these steps as scripts, but ``make hierarchy``
has not yet been run from clean with them.
