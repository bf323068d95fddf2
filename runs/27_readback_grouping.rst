====================================================================
Run 27: decoded readback select, stopped at global routing
====================================================================

Run 27 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 7f65c36 with an empty build folder, at 8 threads. It built the
partition with the readback select registered decoded (one bit for each
field of each macro, one edge after the first select stage) and with run
26's outline rule and table write nets. It stopped at the partition's
global routing with congestion, 15 minutes after the start. Its cause was
found in the placed layout and removed in commit 12a3f0e, which run 28
builds.

Partition
=========

Synthesis gave 16,608 cells (267,078 um2; 303,290 um2 as placed), and the
outline rule took a core of 865.44 x 1,266.30 um, one row shorter than run
26's, expected at 52.8% over the rows and 51.1% over the core less the
macros and halos.

Global routing ended with 894 overflows (Metal4 759, Metal2 135), and the
flow stopped on GRT-0116:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           93432         44815           47.97%             0 /  1 / 135
   Metal3          111182         56177           50.53%             0 /  0 /  0
   Metal4          158358         27715           17.50%             0 /  1 / 759
   Metal5          188232         26809           14.24%             0 /  0 /  0

Of the 894 gcells in the congestion report, 891 have a vertical capacity of
0: they lie over M1 and M2 (y = 217.6 to 457.1 um) and at the side
columns, where nets that cannot find a column track were taken over the
macros. By net, 352 are span repeater nets, 232 stage 2 read data nets
(``read_data_q``) and 99 clock nets.

Cause
=====

The span repeater step put 176 repeaters in the columns (88 each side).
Their inputs were, by name of the net:

======================================================== =====
Net driven across the span                               Nets
======================================================== =====
Stage 2 read data of a macro (``read_data_q``)           103
Unnamed logic nets                                       25
Fanout buffers                                           18
Table port address                                       8
Memory test lookahead address                            6
Other (fold flags, pair sums, address, control)          16
======================================================== =====

The specification's count for the span is about 162 nets, of which 16 are
readback nets. The decoded select gives the readback as an OR of 16 terms
(select bit and 16 read data bits of one field of one macro). Synthesis
regrouped these terms freely and paired fields of macros in different
bands, so the read data of one band ran to gates in the other, and over 100
read data nets crossed the span where 16 readback nets had.

Fix
===

Commit 12a3f0e combines the four fields of each macro first, then the two
macros of each band (0 with 1, 2 with 3), then the two pairs, and puts a
keep attribute on the macro and pair results, so that synthesis keeps the
grouping: a macro's read data then meets only logic of its own band, and 16
nets join the two pairs. The function is unchanged: the table port proof
(``checks/table_port_equiv.sh``) passes against the port of commit 110688f,
and the internal checks pass in all 12 bench runs.

Not run
=======

Routing, the ECO rounds, the top, the sign-off command's layout checks and
the project's layout checks did not run.
