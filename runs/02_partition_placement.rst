=============================================
Run 02: partition placement and congestion
=============================================

The partition was placed at 117.5 MHz with the outline derived from its
synthesis: 1.2 times the cell area after scan replacement (296,845 um2)
plus 556 hold delay cells, at 52% of the rows left beside the macros, their
5 um halos and the two 40 um side columns.

=================== ====================================
Figure              Value
=================== ====================================
Core                865.44 x 1,296.54 um
Die                 870.24 x 1,304.10 um
Band L1, band L2    100 um, 719 um
Setup WNS (slow)    +0.23 ns, TNS 0
Hold (no tree)      -0.40 ns
Utilization         44.2% before the clock tree
=================== ====================================

Setup was met. The worst path ran from the readback field register
through the readback mux to ``tbl_rdata[15]``.

A global route of the placed database overflowed by 2,198 (Metal2 886,
Metal4 1,312), and 1,777 of it lay over the M1 and M2 pair, where the
macros leave no vertical capacity. 242 nets crossed the M1 and M2 span
against the 145 that the floorplan budgets. 164 of them came from stage 3:
the group sum added branches 0, 1 and 2 in its first carry-save row, so the
pair sums of branches 0 and 1 (band L1) and 2 and 3 (band L2) never existed
as separate signals, and every field bit of branches 0 and 1 crossed.

Fix: stage 3 now forms the two pair sums separately, each a 17-bit add with
the first fold carry-in, and stage 4 adds the two pairs with the other two
carry-ins. That leaves 68 pair-sum bits and the fold flags crossing, as the
plan has it, at the same latency. The bench passes unchanged on the new RTL.
The rerun of the partition from synthesis is run 04.
