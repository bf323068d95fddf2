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
a 32-bit inbound stream. The chip's memory BIST controller reaches every table
macro through a test port of its own (section 9). Ports, registers, packets
and their timing are given in *Linnet-DEC interface*, and the placement of
the block in the chip in *Linnet-DEC integration notes*.

The block is built in two levels, listed below.

=========== ============== ================ =================================== =====================
Level       Module         Planned cells    Macros                              Copies
=========== ============== ================ =================================== =====================
Partition   dec_channel    about 16,000     4 x RM_IHPSG13_1P_256x64_c2_bm_bist 4 (u_chan0 to u_chan3)
Top         linnet_dec     about 9,000 own  none of its own                     1
=========== ============== ================ =================================== =====================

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
and 47 was chosen after the first synthesis (run 01), because it brings the
partition nearest 16,000 placed cells. Its coefficients are integers c[k],
k = 0..HB_TAPS-1, in units of 2^-17, symmetric about the centre tap
M = (HB_TAPS-1)/2. The centre is 2^16, the taps at an even distance from the
centre are zero, and every other tap is a sum of at most four signed powers of
two, so the filter is built from shift-add constants with no multipliers. The
coefficient sets for all five lengths are designed and quantized by the
project's generator (a Kaiser-window halfband with its band edges at 0.2 and
0.3 of the input rate) and recorded in the generated package of the RTL and
the model.

The generator prints the response of each set, as the table below gives it.
The gains are those of the zero-phase response, in the passband from 0 to
0.2 of the input rate, and the attenuation is the smallest from 0.3 to 0.5.

======= ============= ========= ===================== ===================
Taps    Sum of c[k]   DC gain   Passband gain         Stopband
======= ============= ========= ===================== ===================
35      131,230       1.001205  0.998797 to 1.001213  58.32 dB
39      131,058       0.999893  0.999375 to 1.000624  64.08 dB
43      131,120       1.000366  0.999537 to 1.000462  66.68 dB
47      131,044       0.999786  0.999775 to 1.000224  72.95 dB
51      131,078       1.000046  0.999874 to 1.000139  77.11 dB
======= ============= ========= ===================== ===================

The full-precision output for word n is

    y2[n] = sum over k of c[k] y1[n-k]

and only every second value is kept (section 4.2).

2.5 Rounding and saturation
---------------------------

The sample is y2 scaled by 2^-21, rounded to nearest with ties towards plus
infinity, and saturated:

    sample = clip((y2 + 2^20) >> 21, -32768, 32767)

where >> is an arithmetic shift. A sample is *saturated* when the clip changed
it. With the fields at full scale and a constant input, y1 stays at 2^19 or
-2^19, and the sample settles at the DC gain times 2^15, which is 32,761 or
-32,761 at 47 taps, with no saturation. The clip acts on overshoot only. A y1
sequence at full scale that follows the signs of the taps reaches
2^19 x 211,780 x 2^-21 = 52,945 ahead of the clip at 47 taps, where 211,780
is the sum of the magnitudes of c[k].

3 Table load format
===================

A table is 256 words of four 16-bit fields per branch, word a as defined in
section 2.2. Packets carry one word as two data words (fields 0 and 1, then 2
and 3), and the partition writes one field per cycle through its 16-bit table
port with the macro's bit mask. Every word of every macro can be written and
read back through the packets. The memory test of section 9 overwrites the
tables, which must then be loaded again.

4 Pipeline and latency
======================

4.1 Stages
----------

The latency is exactly 11 clk_dsp cycles from the modulator port register
(stage 0) to the FIFO write (stage 11), beyond the filters' own group delay,
on every channel. The halfband's part of that group delay is (HB_TAPS-1)/2
cycles, 23 at 47 taps, and the first stage's follows from the customer's
coefficients h. The latency is the same at every HB_TAPS. Stage s of word n is registered at edge n+s, where n is the
edge at which the port register captured the word. Every stage is used.

====== ==================================== ===================================================
Stage  Register                             Logic ahead of it
====== ==================================== ===================================================
0      Modulator port register, 12 bits     Pin to register
1      SRAM address, inside the macro       Sample history, address fold, table port mux
2      Read data and fold flag, 4 x 65 bits Macro access only
3      Pair sums, 17 bits, and fold flags   Field inversion, pair adds, fold carry-ins
4      Group sums S0 to S3, 19 bits         Sum of the two pairs, fold carry-ins
5      First-stage output y1, 21 bits       S0 plus the transposed chain
6      Halfband pre-adds                    Symmetric pairs from the y1 delay line
7, 8   Halfband partial sums                Shift-add constants, compression
9      Halfband output y2                   Final add
10     Rounded, saturated sample            Round, saturate
11     FIFO word (top)                      Partition output to FIFO storage
====== ==================================== ===================================================

The address fold is a row of XOR gates in stage 1, where several nanoseconds
are spare. The read data is registered straight from the macro pins, and the
correction of the fold is an inversion and a carry-in in stages 3 and 4, so
the fold adds no stage. Stage 3 forms the pair sums of branches 0 and 1 (band
L1) and of branches 2 and 3 (band L2) separately, so that only the 68 pair-sum
bits and the fold flags cross between the bands (run 02). The transposed
chain holds S1 to S3 in delay lines of three cycles each, adding as it goes,
so that y1[n] = S0[n] + S1[n-3] + S2[n-6] + S3[n-9].

The memory test registers of section 9 are outside this pipeline. They add
no mux to the functional address, fold or read paths.

4.2 Decimation phase
--------------------

The halfband computes every cycle and the top keeps every second result.
The kept words are fixed by the release of the reset, as *Linnet-DEC
interface*, section 6.1, gives: the sample written at FIFO write edge W is
stage 10 of word W-11. The decimation phase is common to all channels.

4.3 Reach of a sample
---------------------

The sample written at W depends on the modulator words captured back to edge
W-68 at 47 taps: 11 stages, HB_TAPS-1 halfband delays, 9 chain delays and 2
history samples, which is W-21-HB_TAPS. The oldest table read that it uses
takes place at edge W-65. When a channel is enabled or unmuted at edge D, its
datapath clock runs from D+1, so (HB_TAPS+21)/2 zero samples (34 at 47 taps)
cover every stale read. This is the settle count of *Linnet-DEC interface*,
section 6.3.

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
``set_false_path -hold``, and no clock groups. The memory test port is timed
on clk_dsp alone.

5.2 Clock trees
---------------

Each level builds its own trees once its cells are placed. Leaf clusters hold
at most eight sinks, the kit's fanout limit, within 200 um, and tree buffers
stand at most 100 um apart. The flow stops where a clock net exceeds the
fanout limit. A register that the tree builder leaves on a branch net is
listed, and the routed repair rounds move it onto the nearest leaf buffer with
room under the limit. Port budgets count from the mean clock arrival at the
registers of the built tree, so timing is repaired once the constraints are
read on it. The partition's Liberty view carries its insertion delay, and the
top's tree reaches the partition clock pins earlier than its own registers by
about that delay.

5.3 Clock gating
----------------

Each partition has one integrated clock gate, sg13g2_slgcp_1 behind a wrapper,
enabled by ``chan_en`` with ``scan_en`` as its test enable. It clocks stage 0
and stages 3 to 10. The following stay on the free clock, so that table
loads, readback and the memory test work on a disabled channel:

* the macros (A_CLK, and A_BIST_CLK, which is joined to the same net),
* the stage 1 address and table port logic,
* the stage 2 read registers and the table read port,
* every memory test register of section 9, in the partition and in the top.

A disabled channel's macros are deselected (A_MEN low) while no table access
is pending.

5.4 Resets
----------

Both resets are asynchronous and active low. Their synchronization, scope,
minimum length of 100 ns and the behaviour of each reset alone are given in
*Linnet-DEC interface*, section 3. Every datapath register and the sample
history reset to zero. In the history, code 0 stands for the level -7 and
not for silence, and the zero samples of the settle count hide it. The datapath registers are cleared asynchronously by
``rst_n``, because their clock is stopped while a channel is disabled.
Registers that drive macro inputs (port and history registers, table port
registers, macro selects, memory test band registers) and the whole table
command path are reset synchronously, so a reset never moves a macro input
inside a cycle. SRAM contents survive both resets, except a table word in
flight, whose outcome *Linnet-DEC interface*, section 3.3, gives for each
reset.

The table port's decoded readback select, one bit for each field of each
macro, is the one register without a reset of its own. It is loaded at every
edge from the first stage of the readback select registers, which reset
synchronously, so two edges into any reset it holds the decode of branch 0,
field 0. It drives no macro input and no port: ``tbl_rdata`` loads only in
the cycle of a read's take, three edges after the read, and takes the field
that this register selects. Registering the select decoded, one edge after
that first stage, keeps the readback latency and lets each bit's register
stand beside its macro's read registers, so that the select crosses no
macro span in the cycle of the take (run 26 record). A bench assertion
checks it against the decode of the select in every cycle
(``readback_pick``).

The dsp reset synchronizer has three stages. Its common second stage feeds
five third-stage registers: dsp_rst_n of the top, and the ``rst_n`` of each
partition, one register per partition placed beside its ``rst_n`` pin. A
first stage that resolves late therefore releases every copy on the same
edge. The fab reset synchronizer has two stages.

5.5 Modes
---------

In functional mode (func) ``scan_mode`` and ``scan_en`` are low. In shift mode
(shift) both are high by case analysis, both clocks run at 40 ns from their
ports, the reset pins are held inactive, the reset synchronizers are bypassed
and the clock gates are open. The memory test runs in functional mode.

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
                           halfband, rounding, M2 and M3 memory test registers
M2           MX, pins up   Branch 2
M1           R0, pins down Branch 1, back to back with M2
Band L1                    Input capture, address and fold of all macros, M0 and M1
                           read registers and pair sums, M0 and M1 memory test
                           registers
M0 (south)   MX, pins up   Branch 0
============ ============= ============================================================

Metal5 is horizontal and TopMetal1 carries no partition signals, so vertical
nets cannot cross the macros. Side columns of 40 um on both sides of the stack
carry them. Across the M1 and M2 span they take about 145 functional nets (68
pair-sum bits, 22 address and control nets of M2 and M3, 29 table write nets,
16 readback nets, control, scan and the clock trunk). The memory test port
adds about 17 (its command to band L2 and the two fail flags of M2 and M3 on
their way back), which gives about 162 nets on 333 vertical tracks of Metal2
and Metal4, 49% before the global-route adjustment. The readback takes 16
of them only because the table port combines the fields of each macro, then
the two macros of each band, before the two bands' results meet; synthesis
is held to that grouping (run 27 record).

The columns beside M1 and M2 hold no rows and no cells, because rows there
would bring the grid's via stacks from Metal1 to TopMetal1 into them. A net
across the span is routed through a column, while the estimates ahead of
routing take the straight line over the macros. Each such net therefore gets a
repeater at the mouth of a column, which drives the loads beyond the span.
A net with a macro pin beyond the span, whose slew limit is 0.595 ns, gets
a second repeater at the column's other mouth, so that the pin is driven
from its own band (runs 28 to 30 record). The
net then runs in the estimates as long as on the layout, and repair sizes and
buffers it for the real length. The step runs again after placement repair,
after the clock tree and in each routed repair round. The columns run close to
their capacity, so global routing reports any overflow and lets detailed
routing take it, and the router's own markers judge the result. The modulator,
clock, test and memory test pins are on the south edge and the top interface
on the north edge. Partition signals use Metal1 to Metal5, the grid Metal5 and
TopMetal1.

Both bands take the same memory test command, and each keeps its own
lookahead, drive and compare registers beside its own macros. Synthesis is
kept from merging the two sets, which in run 13 put them all in band L1 and
sent the A_BIST inputs of M2 and M3 across the span.

The SRAM inputs need about 1.05 ns of hold (A_DIN, A_BM) and 0.85 ns
(A_ADDR) at the slow corner, so the hold delay is put on the 16 write data
and 4 field nets ahead of their fan-out to the 128 DIN and BM pins of each
macro. Each of these nets reaches M0 and M1 through a buffer in band L1 for
each half of the macro's width, two for a data net and one for a field net,
whose pins lie in one half, so that repair leaves no far field on a weak
branch. A_BIST_DIN of a band's two macros comes from 4 register bits that
fan out to 128 pins. No flow step places its hold delay ahead of that
fan-out, so it is left to the hold repair after the clock tree.

6.2 Top
-------

The top is a rectangle of 2:1, long side south. The four partitions stand
side by side along the south edge, 40 um from it, in channel order from west
to east, with channels of 25 um between them (30 um at most). A keep-out for
the modulators' trim-fuse bank sits at the northeast corner, a quarter of the
width by a fifth of the height, with no cells, routing or grid below
TopMetal2. Partition 3 lies under it and ends at least 60 um below it, so the
height is H = (partition height + 100 um) / 0.8 and the width 2H, but never
less than four partitions, three channels and two 40 um margins. Each FIFO
sits above its partition's north pins (FIFO 3 just west of the keep-out), and
the parser, registers and framer lie near the fabric pins in the west three
quarters of the north edge. The clock, reset and scan control pins of the
top are centred on the channel between partitions 1 and 2, from where the top
reaches every partition. The memory test pins are centred on the channel
between partitions 2 and 3, so that their registers stay clear of the clk_dsp
root (run 13). The top adds TopMetal1 for signals, and TopMetal2 carries
power only.

6.3 Outlines and utilization
----------------------------

The specification's goals for the outlines and the utilization are listed
below.

============================= ==================================================================
Figure                        Goal
============================= ==================================================================
Partition die area            At most 1,135,000 um2
Top die area                  At most 6,611,000 um2 (3,636 x 1,818.18 um)
Partition utilization         52%, within 1 point
Channels between partitions   At most 30 um
============================= ==================================================================

Utilization is standard-cell area without fill, read two ways. The first is
over the rows, which cover the core less the macros, their 5 um halos and the
stretches of the two side columns beside the back-to-back pair M1 and M2.
Those stretches are kept free of cells for the nets that climb between the
bands (about 22,500 um2 with the rows that the halos cut). The second is over
the core less the macros and their halos alone, as the architecture defines
it, and reads about 1.6 points lower on the routed partition. Both are
measured on the final routed layout by the project's floorplan check, which
fails either outside 51% to 53% and reports the figures after placement
beside them. A placement alone is held only to 53% at most, since the clock
tree and repair still add cells. (The sign-off figure utilisation_pct counts
the macros and is not this target.) Both readings pass together only from
52.7% to 53.0% over the rows.

The routed partition of run 19, which runs 20 to 24 reuse or repeat, reads
52.1% over the rows and 50.4% over the core less the macros and their halos.
It misses the second reading, so the floorplan check fails on it, and the
miss is listed with the attempts to close it in the run 25 and run 26
records. Run 26 met both readings (52.7% and 51.0%) with a core three rows
shorter, but missed setup on the table readback path. Run 31, with the
readback select registered decoded, passes sign-off at the partition and
reads 52.6% and 50.9%, 0.06 point under the window, since its clean layout
grew by 1.146 over the netlist where the outline rule expects 1.152 (run 31
record). Run 34, with the rule's growth at 1.147 and a core one row shorter,
reads 52.9% and 51.2% and passes the floorplan check (runs 32 to 35 record),
as does run 36, the layout of releases 1.6 to 1.9, with one antenna diode more
(run 36 record). Run 44, release 1.10, reads the same figures (run 44 record).

The partition outline is sized from the synthesized netlist as it is placed
(ABC buffers removed, flip-flops replaced by their scan versions), so that
the clock tree and repair still fit. The expected routed cell area is 1.147
times that area plus 556 hold delay cells. The factor is the mean of the
routed partitions of runs 29 and 31 on the netlist of the decoded readback
select (1.1482 and 1.1458 times the netlist, the hold cells taken off); the
netlist of runs 19 to 25 grew by 1.152 (runs 24 and 25), which sized run
31's core. The core keeps the
width of one macro and two 40 um side columns, because the top's width
follows it, and takes the number of rows at which the nearer of the two
expected readings lies farthest inside 51% to 53%. One row moves both
readings by about 0.25 points, so only one height meets both. The die
never grows past the goal above.

The top's width is set by four partitions, three 25 um channels and 40 um
margins (4 x 870.24 + 3 x 25 + 2 x 40 = 3,636 um), which exceeds
2 x (partition height + 100 um) / 0.8, so its height is half its width. The
keep-out is then 909 x 363.6 um.

The outlines as last built are listed below, with the run that built them.

=========== ======================= ================ ============================ ==========
Level       Die (um)                Die area (um2)   Utilization                  Run
=========== ======================= ================ ============================ ==========
dec_channel 870.24 x 1,262.52       1,098,695        Over the rows 52.9% routed,  36, 38
                                                     47.9% placed; over the core
                                                     less the macros and halos
                                                     51.2% routed, 46.3% placed
linnet_dec  3,636 x 1,818.18        6,610,902        Reported only                36, 38
=========== ======================= ================ ============================ ==========

The partition's figures are measured on the final routed layout by the
floorplan check (standard cells without fill over 668,605 um2 of rows, and
over 691,141 um2 of core less the macros and their halos), with the figures
after placement beside them.

7 Power grid
============

The partition grid is Metal1 rails, Metal5 straps across the macros (their
supply pins VDD!, VDDARRAY! and VSS! are Metal4 verticals) and TopMetal1
vertical straps, which are its supply pins. The top joins them from
horizontal TopMetal2 straps and runs TopMetal1 and Metal1 in its own regions.
TopMetal2 lines wider than 5 um that run side by side for over 50 um keep
5 um apart (the kit's TM2.bR), in straps and rings alike. The top's straps
are 5 um wide, so the rule does not arise. The static drop budget of 3% per
rail is split as 2.0% in the partition and 1.0% in the top, because the drops
of the two levels add.

8 Scan
======

Full scan with mux-D flip-flops. Each partition has two chains and the top
has one chain in each clock domain, ten chains in all. The flow stitches them
by location once the cells are placed. No chain changes clock without a
lockup latch, and none ends on a synchronizer's first stage. The clock gates
are transparent in shift mode. The memory test registers of both levels are
on the chains of their clock domain. Chain lengths are given in *Linnet-DEC
integration notes*, section 5.

9 Memory test access
====================

9.1 Function
------------

The chip's memory BIST controller runs on clk_dsp and owns the test
algorithm. The block gives it word access to all 16 macros at once, a
comparison at speed in each macro, and one sticky fail flag per macro. The
test is carried by the macros' own BIST pins, so the functional address, fold
and read paths get no extra mux. A_BIST_CLK is joined to the macro's own
ungated clk_dsp net, so the macro's clock mux selects the same clock in both
states and no clock is added. A_BIST_BM is tied high, so every write writes
all 64 bits. A_DLY is tied high.

A write of ``bist_addr`` writes the background ``bist_data`` repeated 16
times into that word of every macro. A read of ``bist_addr`` reads that word
of every macro and compares it with the same repeated background, which
travels with the read command. The compare takes the stage 2 read register,
so the macro outputs carry no extra load. The ports are listed in
*Linnet-DEC interface*, section 8.

9.2 Pipeline
------------

The test command passes through the registers below. Edge s is the clk_dsp
edge at which the top samples its pins.

====== ================================================================================
Edge   Register
====== ================================================================================
s      Top pin register
s+1    Partition pin register, at the south pins
s+2    Band lookahead register, one per band (L1 for M0 and M1, L2 for M2 and M3)
s+3    Band drive register: A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
       A_BIST_ADDR, A_BIST_DIN of the band's two macros
s+4    Macro access: a write takes effect, a read starts
s+5    Stage 2 read register captures the read word
s+6    Partition fail flag register, sticky, one per branch
s+7    Top fail flag register, driving ``bist_fail``
====== ================================================================================

A read sampled at edge s therefore shows its result on ``bist_fail`` after
edge s+7, 7 clk_dsp cycles after the pins were sampled. A_BIST_EN of every
macro follows ``bist_en`` sampled at edge s from edge s+3. A write sampled at
edge s is seen by a read sampled at edge s+1 or later.

9.3 Guard cycles
----------------

A_BIST_EN has no timing arc in the macro's Liberty, and it switches the
macro's internal address, data, enable and clock muxes. It may therefore
change only while both of the macro's ports are idle. A_MEN and A_BIST_MEN
are both low in the clock cycle before and in the cycle after every change of
A_BIST_EN, and A_MEN is low whenever A_BIST_EN is high.

The guard is kept by the band registers. When a command reaches the drive
register, the partition pin register already holds the next sample of
``bist_en`` and the drive register still holds the previous one as
A_BIST_EN. A read or write sampled at edge s is therefore carried out only
when ``bist_en`` is sampled high at edges s-1, s and s+1. The controller must
raise ``bist_en`` at least one cycle before its first command and drop it at
least one cycle after its last. A command sampled at the first edge at which
``bist_en`` is high, or at the last, is dropped, with no access, no compare
and no flag. In the same way the functional select A_MEN is held low while
any of the three samples is high, which is from the cycle before A_BIST_EN
rises to the cycle after it falls.

9.4 Compare and clear
---------------------

The fail flag of branch b is set at edge s+6 when the stage 2 read register
of a read sampled at s differs from the repeated background sampled with it.
Flags are sticky. ``bist_clear`` sampled at edge s clears every flag of every
partition at edge s+6, the edge at which a read sampled at s would set its
flag. A read sampled at the same edge as ``bist_clear`` or later sets its
flag after the clear, and the results of reads sampled earlier are cleared.
The top fail flag register follows one edge later. The flags are reset by the
dsp reset.

9.5 Effects on the function
---------------------------

The top is in *test mode* from the edge at which ``bist_en`` is first
sampled high until the fourth edge after the one at which it is first sampled
low again. By then the macros have left test mode, because A_BIST_EN falls at
the third of those edges and its guard cycle follows. While the top is in
test mode, the following holds:

* every channel writes zeros into its FIFO, because the clk_dsp copy of every
  mute bit is held set,
* entering test mode sets every channel's MUTE bit in CTRL and the sticky
  STATUS bit TABLES_LOST, and a CTRL write keeps every MUTE bit set,
* a table load word or readback that reaches clk_dsp is refused, and so is a
  table command in progress when test mode starts. A refused readback gets an
  error reply, and every refusal sets the sticky STATUS bit TEST_REFUSED.

The test overwrites the tables. After it the channels send zeros until the
host has loaded the tables again and cleared the MUTE bits, and the settle
count of section 4.3 then applies as after any unmute. The exact edges are
given in *Linnet-DEC interface*, section 8. The clk_fab side sees the end of
test mode a few clk_fab cycles after the clk_dsp side. A CTRL write in that
gap is sent to clk_dsp with the value that CTRL stores, so every MUTE bit
stays set on both sides (*Linnet-DEC interface*, section 8.5).

9.6 Timing
----------

Every memory test path is a single-cycle clk_dsp path in functional mode. The
top's test ports have 25% of the clk_dsp period outside the block. The
exception is A_BIST_EN, which has no timing arc in the macro's Liberty, so no
timing check ends at it and the timing tools refuse the pin as the end of a
constraint. Its exception is therefore written in the partition's constraints
as a reason rather than a command. It rests on the guard of section 9.3,
which the assertion bist_en_guard checks at every macro in every testbench
run (section 9.8).

9.7 Registers
-------------

Every memory test register of the top and of the partitions runs on the free
clk_dsp, outside the datapath clock gate, so that a disabled channel is
tested (the power-up state). All of them are on the scan chains. The pin
registers of both levels and the band registers that drive the macro pins are
reset synchronously by the dsp reset. The two copies of the enable behind the
partition's pin register have no reset and follow it, so that a reset during
a test moves A_BIST_EN only with its guard cycles. The compare pipeline and
the fail flags of the partition are reset asynchronously, like the datapath.

9.8 Verification
----------------

The project's internal checks bind assertions to each of the 16 macros and
run every testbench run with them on the RTL, in CI and among the project
checks. The assertions, sampled at the falling
edge of the macro clock, are listed below.

==================== ======================================================================
Assertion            Requirement at every macro
==================== ======================================================================
bist_en_guard        Where A_BIST_EN changes, A_MEN and A_BIST_MEN are low in the cycle
                     before the change and in the cycle after it
test_mode_select     A_MEN is low while A_BIST_EN is high
bist_select_outside  A_BIST_MEN is low while A_BIST_EN is low
read_during_write    No port reads in a cycle in which it writes
==================== ======================================================================

The runs that cover the memory test are listed in *Linnet-DEC design
review*, section 4. Bench run ``memory`` also gives the command rules of
*Linnet-DEC interface*, sections 8.1 and 8.3: a write with ``bist_ren`` high
that changes a word and raises no flag, a failing read sampled with
``bist_clear`` whose flags stay set, and ``bist_clear`` with ``bist_en`` low
clearing every flag.
