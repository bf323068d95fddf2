====================================================
Run 04: synthesis settings of the partition
====================================================

The partition with pair sums in stage 3 was synthesized and placed three
ways from clean folders at 2 threads, with everything else as the flow
sets it: ABC_AREA = 1 on flat synthesis (the flow's setting), ABC_AREA = 0,
and SYNTH_HIERARCHICAL = 1. Area is standard-cell area after placement
without the 372,722 um2 of the four macros. Slack is the worst clk_dsp
path at slow_1p08V_125C from the placed database with the functional
constraints and placement parasitics.

The results are listed below.

=================== ============= ================= ================= ===============
Setting             Synth cells   Synth area (um2)  Placed area (um2) clk_dsp slack
=================== ============= ================= ================= ===============
ABC_AREA = 1, flat  15,509        625,427           307,663           +0.08 ns
ABC_AREA = 0, flat  16,062        648,739           326,371           +0.03 ns
Hierarchical        25,275        717,617           412,005           +0.51 ns
=================== ============= ================= ================= ===============

Synthesized area includes the macros. The worst clk_dsp path is the same
in all three, from the ``chan_en`` input (2.5 ns budget) to the macro
select register, so the settings differ in area rather than speed. The
hierarchical netlist keeps every module's boundary and 62% more cells, and
the extra 0.4 ns sits on a path that the flat netlists already meet.

The flow keeps ABC_AREA = 1 on flat synthesis, which is smallest and meets
timing. The pair-sum RTL also brought the partition from 16,497 cells (run
01) to 15,509.
