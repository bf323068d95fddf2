============================================================
Run 41: antenna round stop, and the top's mutants on run 40
============================================================

Run 41 built no layout. It read run 40's build (clean clone of commit
63bbcb4, build folder of run 40) in two ways. The sign-off command's
mutant check of the top ran again in run 40's clone. The changed antenna
rounds, from the working tree that became commit ce50374, ran once on the
partition's routed databases, each case in a folder of its own, so that
run 40's build was read and not changed.

1 Antenna rounds stop on a layout still flagged
===============================================

Up to this change a layout that the strict antenna reading still flagged
after the last diode round went on to fill and GDS with a message, and only
the project's antenna check failed on it afterwards (run 23 record). Now
``make antenna-eco`` exits with an error there, and since make ends a
recipe at its first failing line, ``eco-fill``, ``final`` and ``make
signoff`` stop before fill and GDS. No run has reached that stop after two
rounds or through ``make signoff``.

The diode round's refusals and the stop were run once on run 40's
partition. Three reports in the strict reading's format were given first
to the diode round (``flow/antenna_eco.tcl``) on the partition's final
routed database. The first holds an item without a gate polygon, the
second a polygon at the centre of the macro ``g_branch[0].u_table.u_macro``,
and the third a polygon on a tie cell (``sg13g2_tiehi``). Each was refused
before the layout changed, and no database was written:

.. code-block:: text

   [ERROR FLW-0942] No gate polygon in .../antenna_no_gate.lyrdb
   [ERROR FLW-0943] No cell under the antenna item at 435.38 63.17
   [ERROR FLW-0944] Flagged cell g_band\[0\].u_bist_band.macro_bist_read$_SDFF_PN0__33 has no routed input net for a diode

Then a copy of the routed layout that run 40's first round was given
(``5_2_route_antenna1_in.odb``) was read again by ``make antenna-eco``
with no round allowed (``ANTENNA_ROUNDS=0``), and printed:

.. code-block:: text

   antenna: FAIL, 6 antenna items in dec_channel
   antenna round 1: still flagged after 0 rounds of diodes; no fill and no GDS

The six items are those of run 40's first reading (``bist_wen`` at the
input of ``hold2465``, ratio 200.7 on Metal5, TopMetal1 and TopMetal2).

The make target and the report generator used for these runs are not kept
in the repository, because tests of the build scripts are outside the
project's scope. The runs took about four and a half minutes at 8
threads, beside the mutant check.

Still never seen to fail are the round's stop on routing violations left
after its reroute (FLW-0946), the stops of ``antenna-eco`` on a missing
``GDS_ALLOW_EMPTY``, on no layout from KLayout and on a reading without its
summary line, and the cases that the rounds pass over without a message
(run 23 record). Nothing was run at the top, whose layout in run 40 read
clean at the first reading.

2 Top mutants with sign-off 1.6d
================================

``signoff run signoff/linnet_dec.toml --only mutants`` in run 40's clone,
with its own output folder, gave the same result as every run of the
top's mutants since run 12:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   note: control: set aside by rule, without proof, and redrawn: 91, 110. Each changes only ...

The proofs and set-aside analyses of the seven survivors ended as follows.

======== ===================================================== ============================ =========================
Survivor Change                                                Proof                        Set-aside analysis
======== ===================================================== ============================ =========================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound, no difference did not finish (23.8 s)
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset 8-frame bound, no difference change in frame 24
21       clock gate test pin (SCE) stuck at 1                  not equivalent, frame 0      change in frame 48
22       macro read enable high during a write                 8-frame bound, no difference change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          not equivalent, frame 0      change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    empty log                    did not finish (24.0 s)
29       ``u_chan0.u_halfband.history`` never reset            8-frame bound, no difference change in frame 44
======== ===================================================== ============================ =========================

The item stays under its ``tool:`` row, which now names this run.
