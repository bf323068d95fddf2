=====================================
Run 01: trial synthesis and HB_TAPS
=====================================

The first synthesis of the full design set the halfband length. The
partition was synthesized at every allowed HB_TAPS with the flow's recipe
(ABC_AREA, Kogge-Stone carries) on the slow library, with the four table
macros as black boxes. Placed cells were estimated as 1.2 times the
synthesized cells without buffers.

The counts per length are listed below.

======= ======== ================ =================
HB_TAPS Flops    Synthesized      Placed estimate
======= ======== ================ =================
35      2,329    11,073           13,287
39      2,494    11,675           14,010
43      2,662    12,701           15,241
47      2,837    13,516           16,219
51      2,934    13,753           16,503
======= ======== ================ =================

47 taps is nearest the planned 16,000 placed cells of the partition, so
HB_TAPS was set to 47 and the settle count became (47 + 21) / 2 = 34. The
stopband of the quantized halfband at 47 taps is 73.0 dB (0.3 to 0.5 of its
input rate), against 66.7 dB at 43.

The flow's own synthesis of the partition at 47 taps then gave 16,497 cells
(261,422 um2 without macros, 653 ABC buffers) and the top 9,009 cells of its
own (138,392 um2, 1,442 flip-flops), against the specification's ceilings of
32,000 and 18,000. Per-length timing on the trial netlists with ideal clocks
left at least 2.9 ns of slack in every stage, the least in stage 2 (macro
access).

Not checked in this run: wires, the clock tree and hold.
