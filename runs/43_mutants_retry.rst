=============================================
Run 43: the top's mutants again on run 42
=============================================

Run 43 built no layout. ``signoff run signoff/linnet_dec.toml --only
mutants``, with sign-off 1.6d and an output folder of its own, ran once in
run 42's clean clone of commit 8f83b9a, with run 42's build folder linked
as ``build``.

1 Result
========

The check took 189 s and gave 23 of 30 with the same seven survivors, as
has every run of the top's mutant check since run 12:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 189 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   note: control: set aside by rule, without proof, and redrawn: 91, 110. Each changes only ...
   note: survivor 111 (control): rtl/dec_channel.sv:52: u_chan3.gate_enable stuck at 1

The control draw caught 19 of 20 (95%, at least 70), with 91 and 110 set
aside and redrawn.

2 Against run 42
================

The table gives the proofs and set-aside analyses of the seven survivors
beside those of run 42's recorded and release runs.

======== ===================================================== ============================== ============================ =========================
Survivor Change                                                Proof, run 42                  Proof, run 43                Set-aside analysis, 43
======== ===================================================== ============================== ============================ =========================
4        ``u_chan2.u_halfband.centre_q`` never reset           8-frame bound in both          8-frame bound, no difference did not finish (25.4 s)
19       ``read_data_q`` of ``u_chan0``, branch 0, never reset 8-frame bound in both          8-frame bound, no difference change in frame 99
21       clock gate test pin (SCE) stuck at 1                  not equivalent, frame 0, both  not equivalent, frame 0      change in frame 48
22       macro read enable high during a write                 8-frame bound in both          not equivalent, frame 12     change in frame 54
23       ``chan_en[1]`` stuck at 1 in the gate enable          not equivalent, frame 0, both  not equivalent, frame 0      change in frame 68
28       ``product_sum`` of ``u_chan3``, tap 3, never reset    8-frame bound in both          8-frame bound, no difference did not finish (23.2 s)
29       ``u_chan0.u_halfband.history`` never reset            empty log, then 8-frame bound  8-frame bound, no difference change in frame 44
======== ===================================================== ============================== ============================ =========================

Survivor 22's proof passed the 8-frame bound without a difference and
then found the networks not equivalent in frame 12, in a further proof
step that ended after 5.1 s. The set-aside analyses ended as in run 42.
In runs 37 and 40 they ended the same way, and in run 41 only survivor
19's change differed, in frame 24.

The item stays under its ``tool:`` row, which now names this run. No other
check was run.
