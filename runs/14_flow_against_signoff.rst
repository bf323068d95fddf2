===============================================
Run 14: flow timing and views against sign-off
===============================================

The flow's own reports and the partition's timing views were compared with
the sign-off command on layouts that it had already judged: run 10's
routed partition and run 12's top on run 10's views, with the constraints
of those runs. On run 12's top the flow had read +0.384 ns of setup where
the sign-off command read -0.106 ns, so repair worked on paths that
sign-off does not see and left the ones that it does.

Flow reports
============

Slack in ns, the flow's final report one corner a session, against the
worse of the sign-off command's func and shift figures.

=========== ====== ====== ============ ========= ===========
Level       Corner Check  Flow before  Sign-off  Flow after
=========== ====== ====== ============ ========= ===========
dec_channel slow   setup  +0.443       +0.051    +0.051
dec_channel slow   hold   +0.203       +0.252    +0.252
dec_channel fast   setup  +3.489       +3.631    +3.631
dec_channel fast   hold   +0.047       +0.028    +0.028
linnet_dec  slow   setup  +0.384       -0.106    -0.106
linnet_dec  slow   hold   +0.343       +0.419    +0.419
linnet_dec  fast   setup  +3.010       +3.075    +3.075
linnet_dec  fast   hold   +0.139       +0.140    +0.140
=========== ====== ====== ============ ========= ===========

The electrical misses agree as well: on the partition the old report
listed 5 slew and 1 load miss, the new one 9 and 4, as the sign-off run
did. Three causes were found.

1. Capacitance corner. The kit's extraction rules are nominal, and the
   sign-off command takes maximum RC at slow and minimum RC at fast as the
   extracted capacitance times 1.12 and 0.88. The flow read the nominal
   SPEF at both corners. This is 369 ps of the partition's 392 ps of setup
   gap and all 490 ps of the top's.
2. Order of constraints and parasitics. The port budgets count from the
   mean clock arrival, which the timer computes when the SDC asks for it.
   The flow read the SDC before any parasitics, so the partition's input
   delays started 87 ps early (2.373 ns for 2.460 ns at slow). This is the
   rest of the partition's setup gap and 49 ps of the top's port hold.
3. Modes. The flow's own constraints leave scan_en free, so that shift
   paths get hold repair, and so time the scan enable into every scan
   flip-flop at the functional period. On a later partition layout that
   path read -0.538 ns where the command, in func, read +0.172 ns.

``flow/extract.tcl`` now extracts once, writes one SPEF a corner with the
command's capacitance scale, and reads SPEF, then SDC, then SPEF again. The
final reports and the ECO rounds use it, and the ECO's setup margin fell
from 0.45 ns, which had stood in for the missing 1.12, to 0.15 ns.
``make report-final`` writes one report a sign-off mode and corner. The ECO
rounds still repair in the flow's constraints, so their setup figure
includes the scan enable at speed. Not compared: the typical corner, which
the flow does not report.

Partition views
===============

``write_timing_model`` sets the SDC's derates aside while it builds the
model (OpenSTA's MakeTimingModel moves them out and back), which was seen
directly: slow views written with and without the 5% derates were
identical. The top derates the views' delay arcs again but never their
setup and hold values, so every input of the partition was optimistic by
5% of its internal path and clock tree. The views also used nominal
capacitance at every corner and counted the constraints' 20 fF output load
into every table. The old views were optimistic by up to 0.706 ns of setup
(``tbl_rd``, slow) and 0.160 ns of hold (``mod_data``, fast).

``flow/views.tcl`` now reads the capacitance of each sign-off corner, sets
the output load to zero, and moves each input's setup and hold values by
what the derates cost that input inside the partition, measured with and
without them (up to 0.325 ns at slow). ``flow/check_views.tcl`` fails
unless every clock-to-output value falls from slow to typical to fast; it
failed on a fast view written with the slow corner loaded too. Against the
partition layout's own timing of its 174 boundary slacks per corner the
new views are within 2.7 ps at all three corners.
