==========================
Linnet-DEC specification
==========================

1 Design
========

Linnet-DEC is the decimation filter of a two-antenna SiGe receiver on IHP
SG13G2. It takes the I and Q modulator outputs of both antennas as four
channels, each delivering four 3-bit samples per clk_dsp cycle (470 MS/s,
eight odd-symmetric levels), and returns 16-bit samples at 58.75 MS/s per
channel on a 64-bit outbound stream. Each channel runs a 48-tap decimate-by-4
FIR as distributed arithmetic (DA), a halfband decimate-by-2, and rounding and
saturation. There is no CIC stage. Configuration arrives as in-band packets on
a 32-bit inbound stream. Ports, registers, packets and their timing are given
in *Linnet-DEC interface*.

The block is built in two levels, listed below.

=========== ============== ================ =================================== ==============
Level       Module         Planned cells    Macros                              Copies
=========== ============== ================ =================================== ==============
Partition   dec_channel    about 16,000     4 x RM_IHPSG13_1P_256x64_c2_bm_bist 4 (u_chan0 to u_chan3)
Top         linnet_dec     about 9,000 own  none of its own                     1
=========== ============== ================ =================================== ==============

The block holds about 73,000 placed cells and 16 SRAM macros.

2 Channel function
==================

2.1 Input and first stage
-------------------------

Bus sample k of word n is x[4n+k], and code c stands for the level 2c-7. The
first stage computes one output per clk_dsp cycle:

    y1[n] = sum over k = 0..47 of h[k] x[4n+3-k]

Branch p (0 to 3) holds the taps h[4j+p], j = 0..11, and reads bus sample 3-p
(bits 11-3p:9-3p) of each word. Its taps form four groups g of three
(j = 3g, 3g+1, 3g+2). The branch address A is the 9-bit code of its last three
samples, newest in A[8:6]. Field g of the table word holds the group's partial
sum PS(p,g)(A) for those three samples, and the group of word n is applied
3g cycles late, so

    y1[n] = sum over p, g of PS(p,g)[n-3g]

The coefficients h are the customer's and reach the design only through the
tables.

2.2 Tables and fold
-------------------

The levels are odd-symmetric: the level of code ~c is minus the level of code
c. For every address, T(~A) = -T(A). Each branch therefore stores only the 256
words with A[8] = 0, in one RM_IHPSG13_1P_256x64_c2_bm_bist, and the fold is
as follows.

* A[8] = 0: the macro address is A[7:0] and the partial sums are the word's
  fields.
* A[8] = 1: the macro address is ~A[7:0] and the partial sums are the fields
  negated.

Field g is in bits 16g+15:16g of the word, as a 16-bit two's complement value.
The table of branch p holds in field g of word a, for the codes c0 = {0, a[7:6]},
c1 = a[5:3] and c2 = a[2:0],

    PS(p,g)(a) = sum over i = 0..2 of h[4(3g+i)+p] (2 ci - 7)

scaled and rounded to 16 bits by the loader. Negation is done as an inversion
of each field with a carry-in of one, so a field of -32768 negates exactly to
+32768.

The 512x64 shape of the original plan is withdrawn from the qualified SRAM
release. The memory set-up lists the kit's installed shapes without it and
reads none of its views. A check of the synthesized netlist fails the build
when any instance of the withdrawn shape appears or the block holds more than
20 macros, the limit of the chip's memory BIST controller.

2.3 Sums and widths
-------------------

The widths below follow from the ranges. Each folded term lies in
[-32768, 32768], so a group sum of four lies in [-131072, 131072] and needs 19
bits. The first-stage output is the sum of four group sums and needs 21 bits.

=========== ====== =========================================================
Value       Bits   Range
=========== ====== =========================================================
Field       16     Table value
Folded term 17     [-32768, 32768]
S0 to S3    19     [-131072, 131072]
y1          21     [-524288, 524288]
Halfband    39     Full precision, no truncation
Sample      16     [-32768, 32767]
=========== ====== =========================================================

2.4 Halfband
------------

The halfband has HB_TAPS taps (35, 39, 43, 47 or 51). The plan assumed 43,
and 47 was chosen after the first synthesis, because it brings the
partition nearest 16,000 placed cells. Its
coefficients are integers c[k], k = 0..HB_TAPS-1, in units of 2^-17, symmetric
about the centre tap M = (HB_TAPS-1)/2. The centre is 2^16, the taps at an
even distance from the centre are zero, and every other tap is a sum of at
most four signed powers of two, so the filter is built from shift-add
constants with no multipliers. The coefficient sets for all five lengths are
designed and quantized by the project's generator (a Kaiser-window halfband
with its band edges at 0.2 and 0.3 of the input rate) and recorded in the
generated package of the RTL and the model.

The full-precision output for word n is

    y2[n] = sum over k of c[k] y1[n-k]

and only every second value is kept (section 4.2).

2.5 Rounding and saturation
---------------------------

The sample is y2 scaled by 2^-21, rounded to nearest with ties towards plus
infinity, and saturated:

    sample = clip((y2 + 2^20) >> 21, -32768, 32767)

where >> is an arithmetic shift. A sample is *saturated* when the clip changed
it. With the fields at full scale, y1 reaches 2^19, which maps to 2^15 at unity
halfband gain.

3 Table load format
===================

A table is 256 words of four 16-bit fields per branch, word a as defined in
section 2.2. Packets carry one word as two data words (fields 0 and 1, then 2
and 3), and the partition writes one field per cycle through its 16-bit table
port with the macro's bit mask. Every word of every macro can be written and
read back through the packets, which serves as the memory test path.

4 Pipeline and latency
======================

4.1 Stages
----------

The latency is exactly 11 clk_dsp cycles from the modulator port register
(stage 0) to the FIFO write (stage 11), beyond the filters' own group delay,
on every channel. Stage s of word n is registered at edge n+s, where n is the
edge at which the port register captured the word. Every stage is used.

====== ==================================== ===================================================
Stage  Register                             Logic ahead of it
====== ==================================== ===================================================
0      Modulator port register, 12 bits     Pin to register
1      SRAM address, inside the macro       Sample history, address fold, table port mux
2      Read data and fold flag, 4 x 65 bits Macro access only
3      Group sums, carry-save               Field inversion, 4:2 compression, fold carry-ins
4      Group sums S0 to S3, 19 bits         Carry-propagate add
5      First-stage output y1, 21 bits       S0 plus the transposed chain
6      Halfband pre-adds                    Symmetric pairs from the y1 delay line
7, 8   Halfband partial sums                Shift-add constants, compression
9      Halfband output y2                   Final add
10     Rounded, saturated sample            Round, saturate
11     FIFO word (top)                      Partition output to FIFO storage
====== ==================================== ===================================================

The address fold is a row of XOR gates in stage 1, where several nanoseconds
are spare. The read data is registered straight from the macro pins, and the
correction of the fold is an inversion and a carry-in in stage 3, so the fold
adds no stage. The transposed chain holds S1 to S3 in delay lines of three
cycles each, adding as it goes, so that y1[n] = S0[n] + S1[n-3] + S2[n-6] +
S3[n-9].

4.2 Decimation phase
--------------------

The halfband computes every cycle and the top keeps every second result.
The kept words are fixed by the release of the reset, as *Linnet-DEC
interface*, section 6.1, gives: the sample written at FIFO write edge W is
stage 10 of word W-11. The decimation phase is common to all channels.

4.3 Reach of a sample
---------------------

The sample written at W uses table reads of words back to W-68 at 47 taps:
11 stages, HB_TAPS-1 halfband delays, 9 chain delays and 2 history samples,
which is W-21-HB_TAPS. When a channel is enabled or unmuted at edge D, its
datapath clock runs from D+1, so (HB_TAPS+21)/2 zero samples cover every
stale read. This is the settle count of *Linnet-DEC interface*, section 6.3.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below. The clocks are asynchronous, and every signal
between them crosses through a synchronizer or a Gray-coded FIFO pointer.

========= ================ ============ ========= ========================== ===============
Clock     Port             func         shift     Setup / hold uncertainty   Edge of the top
========= ================ ============ ========= ========================== ===============
clk_dsp   clk_dsp          8.51 ns      40 ns     0.26 / 0.05 ns             South
clk_fab   clk_fab          10.0 ns      40 ns     0.30 / 0.05 ns             North
========= ================ ============ ========= ========================== ===============

Timing is signed off at slow_1p08V_125C with maximum RC and 5% OCV, and hold
also at fast_1p32V_m40C with minimum RC. The crossings carry
``set_max_delay -ignore_clock_latency`` of one clk_dsp period with
``set_false_path -hold``, and no clock groups.

5.2 Clock gating
----------------

Each partition has one integrated clock gate, sg13g2_slgcp_1 behind a wrapper,
enabled by ``chan_en`` with ``scan_en`` as its test enable. It clocks stage 0
and stages 3 to 10. The macros, the stage 1 address and table port logic, the
stage 2 read registers and the table read port stay on the free clock, so
table loads and readback work on a disabled channel. A disabled channel's
macros are deselected (A_MEN low) while no table access is pending.

5.3 Resets
----------

Both resets are asynchronous and active low. Their synchronization, scope,
minimum length of 100 ns and the behaviour of each reset alone are given in
*Linnet-DEC interface*, section 3. Every datapath register and the sample
history reset to zero. The datapath registers are cleared asynchronously by
``rst_n``, because their clock is stopped while a channel is disabled. Registers that drive macro inputs (port and history
registers, table port registers, macro selects) and the whole table command
path are reset synchronously. SRAM contents survive both resets, except a
table word in flight, which is either completed or reported lost.

5.4 Modes
---------

In functional mode (func) ``scan_mode`` and ``scan_en`` are low. In shift mode
(shift) both are high by case analysis, both clocks run at 40 ns from their
ports, the reset synchronizers are bypassed and the clock gates are open.

6 Floorplan
===========

6.1 Partition
-------------

The partition is one macro wide, because the macros are 784.48 x 118.78 um
strips and cannot be rotated. Its four macros are stacked from south to north
as below. Each band faces two pin edges, and bit j of field g lies at the
same x in the two macros of a band, so the pair sum of each field is a
bit-aligned slice under the pins.

============ ============= ============================================================
Row          Orientation   Content
============ ============= ============================================================
M3 (north)   R0, pins down Branch 3
Band L2                    M2 and M3 read registers and pair sums, group sums, chain,
                           halfband, rounding
M2           MX, pins up   Branch 2
M1           R0, pins down Branch 1, back to back with M2
Band L1                    Input capture, address and fold of all macros, M0 and M1
                           read registers and pair sums
M0 (south)   MX, pins up   Branch 0
============ ============= ============================================================

Metal5 is horizontal and TopMetal1 carries no partition signals, so vertical
nets cannot cross the macros. Side columns of 40 um on both sides of the stack
carry them. Across the M1 and M2 span they take about 145 nets (68 pair-sum
bits, 22 address and control nets of M2 and M3, 29 table write nets, 16
readback nets, control, scan and the clock trunk) on 333 vertical tracks of
Metal2 and Metal4, 44% before the global-route adjustment. The modulator,
clock and test pins are on the south edge and the top interface on the north
edge. Partition signals use Metal1 to Metal5, the grid Metal5 and TopMetal1.

Utilization is standard-cell area without fill over the core less the macros
and their halos, at 52%, measured by the project's own floorplan check. (The
sign-off figure utilisation_pct counts the macros and is not this target.) The
outline is sized from placed area, taken as 1.2 times the synthesized cell
area plus the hold cells, so that the clock tree and repair still fit at 52%.
The SRAM inputs need about 1.05 ns of hold (A_DIN, A_BM) and 0.85 ns (A_ADDR)
at the slow corner, so the hold delay is put on the 16 write data and 4 field
nets ahead of their fan-out to the 128 DIN and BM pins of each macro. The plan
gives about 865 x 1,310 um, and the first synthesis gives the real figure
(section 6.3).

6.2 Top
-------

The top is a rectangle of about 2:1, long side south, about 3,600 x 1,800 um.
The four partitions stand side by side along the south edge, 40 um from it, in
channel order from west to east, with channels of 25 um between them (30 um
at most). A keep-out for the modulators' trim-fuse bank sits at the northeast
corner, a quarter of the width by a fifth of the height, with no cells,
routing or grid below TopMetal2. Partition 3 lies under it and ends at least
60 um below it, so the height is H = (partition height + 100 um) / 0.8 and
the width 2H. Each FIFO sits above its partition's north pins (FIFO 3 just
west of the keep-out), and the parser, registers and framer lie near the
fabric pins in the west three quarters of the north edge. The top adds
TopMetal1 for signals, and TopMetal2 carries power only.

6.3 Sizes
---------

The outlines derived from placed area at RTL freeze are listed below. The
partition's outline follows its synthesis: 1.2 times the cell area after
scan replacement plus 556 hold delay cells, at 52% of the rows beside the
macros, their 5 um halos and the two side columns. The top's width is set by
four partitions, three 25 um channels and 40 um margins, which exceeds
2 x (partition height + 100 um) / 0.8, so its height is half its width and
partition 3 ends 110 um below the keep-out.

=========== ======================= ====================================
Level       Die (um)                Derivation
=========== ======================= ====================================
dec_channel 870.24 x 1,281.42       15,509 cells, 307,663 um2 placed
linnet_dec  3,636 x 1,818.18        4 x 870.24 + 3 x 25 + 2 x 40
=========== ======================= ====================================

7 Power grid
============

The partition grid is Metal1 rails, Metal5 straps across the macros (their
supply pins VDD!, VDDARRAY! and VSS! are Metal4 verticals) and TopMetal1
vertical straps, which are its supply pins. The top joins them from
horizontal TopMetal2 straps and runs TopMetal1 and Metal1 in its own regions.
TopMetal2 lines wider than 5 um that run side by side for over 50 um keep
5 um apart (the kit's TM2.bR), in straps and rings alike. The static drop
budget of 3% per rail is split as 2.0% in the partition and 1.0% in the top.

8 Scan
======

Full scan with mux-D flip-flops. Each partition has two chains of about 1,250
flip-flops, and the top has one chain in each clock domain, ten chains in
all. No chain changes clock without a lockup latch, and none ends on a
synchronizer's first stage. The clock gates are transparent in shift mode.

9 Memory BIST
=============

The macros' BIST ports are tied inactive inside the SRAM wrapper (A_BIST_EN
low) and A_DLY is tied high. The chip's memory BIST controller has no path to
the macros of the hardened partition. This is an open item of the design
review.
