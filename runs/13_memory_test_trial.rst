=================================================
Run 13: memory test access, trial through routing
=================================================

The memory test port was added at both levels (specification, section on
memory test access) and the partition was taken through synthesis,
placement and global routing at 4 threads with the scripts of run 12, to
find what the new logic does to the floorplan before the full rebuild.

Synthesis
=========

The partition now synthesizes to 16,700 cells and 641,064 um2, or
268,342 um2 of standard cells without the four macros (run 10: 15,509
cells, 252,705 um2). The test port adds the pin register, two band units
and the 64-bit compares of the four read registers. HB_TAPS stays at 47.

Band registers merged by synthesis
==================================

The first global route failed with 922 overflows, all on gcells of zero
capacity over M1 and M2:

.. code-block:: text

   Metal2           98321         44132           44.89%             0 /  1 / 171
   Metal4          166612         29050           17.44%             0 /  1 / 750
   [ERROR GRT-0116] Global routing finished with congestion.

The nets on them were ``expect_q``, ``check_q`` and ``macro_bist_read``
of the band units. Both bands take the same command, so synthesis had
merged their lookahead, drive and compare pipeline registers into one
set, which placement put in band L1. The A_BIST inputs of M2 and M3 and
the compare of their read registers then crossed the M1 and M2 span over
the macros. The band units' registers now carry ``keep``, so each band
keeps its own set beside its own macros. With that change the placed
partition routes globally with no overflow:

.. code-block:: text

   Metal2           98965         43611           44.07%             0 /  0 /  0
   Metal4          167922         24798           14.77%             0 /  0 /  0
   Total           583581        136602           23.41%             0 /  0 /  0

Top placement
=============

The top placed with the partition reset registers at the four ``rst_n``
pins (FLW-0976) and the FIFOs in their areas. Its clock tree stage then
stopped in detailed placement (DPL-0036): the memory test registers and
the clk_dsp root's delay buffers shared the channel between ``u_chan1``
and ``u_chan2``. The memory test pins moved to the channel between
``u_chan2`` and ``u_chan3``. The delay buffers themselves came from the
trial's partition views, which were written from the placed partition
and give a clock tree path of 30.4 ns, so that part of the failure is an
artefact of the trial and was not pursued. The full rebuild writes the
views from the routed partition.

Not run
=======

The trial stopped at global routing of the partition and at the clock
tree of the top. No sign-off check was run on it.
