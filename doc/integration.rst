=================================
Linnet-DEC integration notes
=================================

1 Design
========

Linnet-DEC is handed over as one hardened block, ``linnet_dec``, which holds
four copies of the hardened channel partition ``dec_channel``. The chip places
the top as a macro, connects its supplies from TopMetal2, clocks it with
clk_dsp and clk_fab, and connects the chip's memory BIST controller to its
memory test port. The function and the physical design are given in
*Linnet-DEC specification*, and the behaviour at every port in *Linnet-DEC
interface*.

Figures below name the run that made them. Figures marked *estimate* rest on
the partition's abstract views rather than on its layout (section 9). The kit
gives the table macro's Liberty at all three corners and the partition has
views at all three, so no figure rests on a typical-only model.

2 Placement
===========

2.1 Top in the chip
-------------------

The top's outline and keep-out are listed below. Coordinates are in um from
the top's lower left corner, with the long side south.

=================== =========================================== =====================================
Item                Value                                       Note
=================== =========================================== =====================================
Die                 3,636 x 1,818.18                            Specification's goal 6,611,000 um2
Core                9.6 to 3,626.4 by 7.56 to 1,810.62
Fuse-bank keep-out  2,727 to 3,636 by 1,454.54 to 1,818.18      909 x 363.64 um, northeast corner
Orientation         R0 as built, modulator pins on the south    The keep-out must lie over the chip's
                    edge                                        trim-fuse bank
=================== =========================================== =====================================

Below TopMetal2 the keep-out holds no cells, routing or grid. The chip must
place the top so that its south edge faces the modulators and its north edge
the baseband fabric.

2.2 Partitions in the top
-------------------------

The four partitions are placed as below, at 40 um above the south edge, in
channel order from west to east, with 24.96 um channels between them. Each is
placed R0, because the table macros inside cannot be rotated and the pin
groups of section 3.2 sit above the partition's side columns.

========= ================= ================== ============
Instance  Channel           Origin (um)        Orientation
========= ================= ================== ============
u_chan0   0 (antenna 0, I)  40.32, 40.00       R0
u_chan1   1 (antenna 0, Q)  935.52, 40.00      R0
u_chan2   2 (antenna 1, I)  1,830.72, 40.00    R0
u_chan3   3 (antenna 1, Q)  2,725.92, 40.00    R0
========= ================= ================== ============

The origins follow from the partition width of 870.24 um, which is one macro
(784.48 um) and two 40 um side columns, and does not change with the
partition's height. They are snapped to the 0.48 um placement grid. The
partition of run 36 is 870.24 x 1,262.52 um, so partition 3 ends at y =
1,302.52 um, 152.02 um below the keep-out (at least 60 um are required). The
top's floorplan check, which holds the channels, the keep-out and its
clearance, passed on run 36's top in run 37 and in runs 38, 40, 42 and 44. Rows keep a halo of 15 um beside and
10 um above and below each partition. The register that drives each
partition's ``rst_n`` is placed just north of that pin, and the gate behind it
that passes ``rst_dsp_n`` in scan mode just east of the register. The drivers
of the gates' shared inputs, which span the top, are sized to 8. In run 36 the
top's sign-off reads the partition resets at +1.76, +2.18, +2.14 and +2.19 ns
into ``u_chan0`` to ``u_chan3`` at slow, through the partition views; run 19,
with the gates left to the placer, read +0.63 ns into ``u_chan0``.

3 Pins and layers
=================

3.1 Top pins
------------

Every top signal pin is a 0.2 x 0.8 um Metal2 shape on the die edge, placed
on a 0.48 um grid. The groups are listed below.

================================= ======= ================================================================
Pins                              Edge    Position
================================= ======= ================================================================
mod\ *c*\ _data[11:0]             South   Under the mod_data pins of partition c, channel order west to
                                          east
scan_in[2c+1:2c],                 South   Under the scan pins of partition c
scan_out[2c+1:2c]
scan_in[9:8], scan_out[9:8],      South   8 pins at a pitch of 2.4 um, centred on the channel between
scan_en, scan_mode, clk_dsp,              u_chan1 and u_chan2 (x = 1,818 um)
rst_dsp_n
bist_en, bist_wen, bist_ren,      South   32 pins at a pitch of 2.4 um, centred on the channel between
bist_clear, bist_addr[7:0],               u_chan2 and u_chan3 (x = 2,713 um)
bist_data[3:0], bist_fail[15:0]
fab_in_*, fab_out_*, clk_fab,     North   103 pins spread evenly from x = 100 um to x = 2,627 um, in the
rst_fab_n                                 order inbound stream, rst_fab_n, clk_fab, outbound stream
================================= ======= ================================================================

The memory test row is wider than its channel. Its east end, bist_fail[15:8],
interleaves with mod3_data[7:0] between x = 2,733 and 2,750 um, one pin of
each bus every 2.4 um.

3.2 Partition pins
------------------

Every partition signal pin is a 0.2 x 0.8 um Metal2 shape on the die edge,
above one of the 40 um side columns, because the macros block Metal1 to
Metal4 across the rest of the width. The groups are listed below.

======================================================== ======= =========
Pins                                                     Edge    Column
======================================================== ======= =========
clk_dsp, mod_data[11:0]                                  South   West
scan_en, scan_mode, scan_in[1:0], scan_out[1:0],          South   East
bist_en, bist_wen, bist_ren, bist_clear, bist_addr[7:0],
bist_data[3:0], bist_fail[3:0]
rst_n, dec_phase, chan_en, chan_mute, tbl_wr, tbl_rd,    North   West
tbl_branch[1:0], tbl_field[1:0], tbl_addr[7:0],
tbl_wdata[15:0]
smp_data[15:0], smp_valid, sat_event, tbl_rdata[15:0],   North   East
tbl_rvalid
======================================================== ======= =========

3.3 Routing layers
------------------

The layers of each level are listed below.

=========== =========================== ======================== =============================================
Level       Signals                     Supply                   Over the partitions
=========== =========================== ======================== =============================================
dec_channel Metal1 to Metal5            Metal1, Metal5,          Not applicable
                                        TopMetal1 (supply pins)
linnet_dec  Metal1 to TopMetal1         Metal1, TopMetal1,       TopMetal2 only. The partition's abstract
                                        TopMetal2 (supply pins)  blocks every layer up to TopMetal1
=========== =========================== ======================== =============================================

Top signals between partitions run in the 25 um channels and in the strip
above the partitions.

4 Timing
========

4.1 Top ports
-------------

The top's port budgets are listed below. They are the delays outside the
block at slow_1p08V_125C. The modulator budget counts from the clk_dsp edge
at the top's pin. Every other budget counts from the mean arrival of its clock
at the top's registers, so the chip's clock tree must be balanced to those
registers (section 4.3).

=========================================== ====== ================ ================ =================
Ports                                       Clock  func input       func output      shift
=========================================== ====== ================ ================ =================
mod0_data to mod3_data                      dsp    3.4 ns                            10 ns
fab_in_data, fab_in_valid, fab_out_ready    fab    5.0 ns                            10 ns
fab_in_ready, fab_out_*                     fab                     5.0 ns           10 ns
bist_en, bist_wen, bist_ren, bist_clear,    dsp    2.13 ns (25%)                     10 ns
bist_addr, bist_data
bist_fail                                   dsp                     2.13 ns (25%)    10 ns
scan_in[8:0], scan_out[8:0]                 dsp    2.13 ns          2.13 ns          10 ns
scan_in[9], scan_out[9]                     fab    2.5 ns           2.5 ns           10 ns
rst_dsp_n, rst_fab_n                        own    Asynchronous                      Held high
=========================================== ====== ================ ================ =================

Every minimum delay is 0 ns from the same reference as the budget, so the
block needs no hold time past that reference at its inputs and gives none
at its outputs.
The reset inputs reach only the first stage of their synchronizers and are
bounded to 8.51 ns with no hold check. Inputs are timed with an sg13g2_buf_2
driver and outputs with a 20 fF load. ``scan_en`` is held by case analysis
in both modes, and its changes follow the rule of *Linnet-DEC interface*,
section 2.1.

4.2 Partition ports
-------------------

The partition's budgets, which the top meets through the partition's Liberty
view, are listed below. The modulator budget counts from the clk_dsp edge at
the partition's pin, and the others from the mean clock arrival at the
partition's registers.

================================================ ============== ============== ==========
Ports                                            func input     func output    shift
================================================ ============== ============== ==========
mod_data                                         3.7 ns                        10.3 ns
rst_n, dec_phase, chan_en, chan_mute, tbl_wr,    2.5 ns                        10.3 ns
tbl_rd, tbl_branch, tbl_field, tbl_addr,
tbl_wdata, bist_* inputs, scan_in
tbl_rdata, tbl_rvalid, smp_*, sat_event,                        2.5 ns         10.3 ns
bist_fail, scan_out
================================================ ============== ============== ==========

The modulator budget is the top's 3.4 ns plus 0.3 ns for its input buffer and
wire. The others allow 0.35 ns of clock to output at a top register, 1.15 ns
for 2 mm of buffered route, 0.21 ns of setup and 0.3 ns of skew against the
partition's registers. The built top has more skew than that against the
partitions' registers (section 4.3), which its own sign-off times through the
views.

4.3 Clock latency
-----------------

The clock insertion delays that the trees must balance are listed below, from
the port to the registers' clock pins, at slow_1p08V_125C and
fast_1p32V_m40C. The figures of run 36 come from the project's clock tree
check on the sign-off parasitics of each level, and the views' figures from
the hand-off Liberty of run 36. The sign-off command reads the mean
clk_dsp arrival at the top's port registers at 2.890 ns (slow), with 0.062
ns of port skew, and at the partition's at 2.313 ns, with 0.197 ns.

================================================ ======================= ======================= ======= ===========
Delay                                            Slow                    Fast                    Run     Kind
================================================ ======================= ======================= ======= ===========
dec_channel, clk_dsp pin to its clock pins       2.36 to 2.66 ns         1.01 to 1.22 ns         36      Measured
dec_channel views, clock insertion               1.72 to 2.17 ns         0.79 to 1.02 ns         36      Measured
linnet_dec, clk_dsp pin to its registers         mean 3.06, at most      mean 1.38, at most      36      Estimate
                                                 3.17 ns                 1.45 ns
linnet_dec, clk_dsp pin to the partition pins    1.21 ns                 0.51 ns                 36      Estimate
linnet_dec, clk_fab pin to its registers         1.23 to 1.36 ns         0.51 to 0.59 ns         36      Estimate
linnet_dec registers against partition pins      up to 2.31 ns of skew   up to 1.25 ns           36      Estimate
================================================ ======================= ======================= ======= ===========

The partition's Liberty view carries its insertion delay, so the top's tree
reaches the partition clock pins earlier than its own registers, by about
1.85 ns at slow. The chip balances its own registers against the top's clock
pins with the top's insertion delay of each clock at each corner, and each
clock's tree is balanced on its own.

5 Scan
======

The chains are listed below. Every chain is a mux-D chain on one clock,
stitched by location once the cells are placed.

========== ================== ========= ============================ ===================
Chain      Ports              Clock     Content                      Flip-flops
========== ================== ========= ============================ ===================
2c, 2c+1   scan_in[2c+1:2c],  clk_dsp   Partition c, two chains      1,479 each (run 36)
           scan_out[2c+1:2c]
8          scan_in[8],        clk_dsp   Top clk_dsp registers        1,252 (run 36)
           scan_out[8]
9          scan_in[9],        clk_fab   Top clk_fab registers        306 (run 36)
           scan_out[9]
========== ================== ========= ============================ ===================

The lengths are those of run 36 (13,390 flip-flops over ten chains), which the
project's scan shift check measured on the netlists of the sign-off runs. The
modes are listed below.

====== ========== ======== ============================== ==========================================
Mode   scan_mode  scan_en  Clocks                         Other pins
====== ========== ======== ============================== ==========================================
func   0          0        8.51 ns and 10.0 ns            Function and memory test
shift  1          1        40 ns on both, from the ports  rst_dsp_n and rst_fab_n held high
====== ========== ======== ============================== ==========================================

In shift the reset synchronizers are bypassed and the datapath clock gates are
open. Capture is not timed as a mode of its own. The tester changes
``scan_en`` 5 to 20 ns after a rising edge of both shift clocks, which rise
together (*Linnet-DEC interface*, section 2.1). Hold is not checked between
the clocks in any mode, so a capture that pulses both clocks must mask the
registers at the crossings, or pulse one clock at a time. Shifting drives the
macro inputs from the chains, so the tables must be loaded again after a scan
test.

6 Resets
========

Each reset input must be held low for at least 100 ns with both clocks
running, and the two resets may be asserted and released in any order. After
either reset the block accepts nothing on the inbound stream until the CTRL
sync that follows the release is complete, and ``fab_in_ready`` stays low
until then. The exact edges, and what each reset alone does to
commands, samples and the memory test, are given in *Linnet-DEC interface*,
section 3. The table contents survive both resets, except a table load word
in flight.

7 Memory test protocol
======================

The chip's memory BIST controller drives the memory test port on clk_dsp and
tests all 16 macros at once, word by word, with a 4-bit data background. The
protocol is as follows, with every figure in clk_dsp cycles and edge s the
edge at which the top samples the pins.

1. Raise ``bist_en`` for two cycles at least. The block mutes every
   channel, sends zeros on the outbound stream and refuses table commands.
2. Wait at least one cycle, then give write or read commands (``bist_wen`` or
   ``bist_ren`` with ``bist_addr`` and ``bist_data``), one per cycle if
   needed. A command sampled at the first edge at which ``bist_en`` is high
   is dropped.
3. A read sampled at edge s shows its result on ``bist_fail`` after edge s+7,
   7 cycles later. A write sampled at edge s is seen by every read sampled
   after it.
4. ``bist_clear`` sampled at edge s clears every flag in step with the reads.
   Reads sampled at s or later set their flags after the clear.
5. Hold ``bist_en`` high for at least one cycle after the last command, then
   drop it. A command sampled at the last edge at which ``bist_en`` is high is
   dropped. The macros leave test mode 3 cycles after ``bist_en`` is sampled
   low, and table commands are accepted again from the fifth edge after it.
6. Read ``bist_fail`` after the last read's 7 cycles. Bit 4c+b is branch b of
   channel c.

The test overwrites every table. The host sees STATUS.TABLES_LOST and
CTRL.MUTE set to 1111, and must load the tables again before it clears MUTE.
A test that runs wholly while rst_fab_n is low leaves TABLES_LOST clear, so
the host must load the tables again after every reset of rst_fab_n unless it
knows that no test ran during it.
A_BIST_EN is untimed, because the macro's Liberty has no arc on it. Its
written exception rests on the guard cycles that the assertion
bist_en_guard checks at every macro in every testbench run. A dsp reset stops a
test, and the fail flags are then lost.

8 Power
=======

The block has one supply, VDD at 1.2 V nominal (1.08 V at the slow corner),
and one ground, VSS. The supply connections are listed below.

=========== ========================================================= ===================================
Level       Supply pins                                               Inside
=========== ========================================================= ===================================
dec_channel TopMetal1 vertical straps, 2.2 um wide at a 75.6 um       Metal1 rails, Metal5 straps across
            pitch, VDD and VSS 4 um apart                             the macros. VDD!, VDDARRAY! to VDD,
                                                                      VSS! to VSS
linnet_dec  TopMetal2 horizontal straps, 5.0 um wide at a 60 um       TopMetal1 straps and Metal1 rails,
            pitch, VDD and VSS 5 um apart                             TopMetal2 joins each partition's
                                                                      TopMetal1 straps
=========== ========================================================= ===================================

The chip feeds the top's TopMetal2 straps. Its own TopMetal2 lines next to
them must keep the kit's TM2.bR spacing (5 um between lines wider than 5 um
that run side by side for over 50 um).

The top's drop figures take every TopMetal2 strap as held at the supply
along its whole length, as the sign-off command feeds its pin shapes. A
strap is 5 um wide and 3,617 um long, about 10.5 ohm at the kit's 0.0145
ohm per square, and each of the 22 or so VDD straps over the partitions
carries about 9 mA (245.1 mW for the four partitions at typical, run
36).
By hand estimate, such a strap fed only at its two ends adds about 12 mV
(1.0%) at its middle, and one fed at one end about 47 mV (3.9%), which the
budget below does not hold. Fed at points at most 1,000 um apart, it adds
about 1 mV. The chip must therefore connect to each strap at points along
its length, which its pin shapes allow, and not at its ends alone. The
top's abstract blocks TopMetal2 from x = 9.6 um to the east edge, past the
straps' east ends at x = 3,626.4 um, so a feed at the east end lands on the
pin shapes themselves.

The static IR drop budget of 3% per rail is shared out between the levels,
because their drops add. The shares and the latest figures are listed below.

=========== ========== ========================== =========== ============
Level       Share      Worst static drop          Run         Kind
=========== ========== ========================== =========== ============
dec_channel 2.0%       2.16 mV (0.180%) on VSS    36          Measured
linnet_dec  1.0%       1.76 mV (0.146%) on VDD    36          Estimate
Both        3.0%       0.319% on VSS              36          Estimate
=========== ========== ========================== =========== ============

The partition's drop was taken with its supplies fed at the 12 TopMetal1 pin
shapes of each rail. The percentages are of the nominal 1.2 V, at which the
sign-off command reports the drop.

9 Hand-off views
================

``make handoff`` collects the views of both levels into ``build/handoff``
from the final layouts and their sign-off runs (the partition's signed
off, the top's open on the mutant bar). It writes the netlists, the
abstracts and the partition's Liberty from those databases, checks each
file against its source as the table below gives, and fails if any check
fails. Run 44's layouts with their own sign-off runs gave a hand-off with
every check passed (``make DESIGN=dec_channel handoff HANDOFF_RUN=44``), as
those of runs 36, 38, 40 and 42 did. The views read the layout's boundary slacks within 1.6 ps at
each corner. The files are listed below, with LEVEL standing for
``dec_channel`` or ``linnet_dec`` and MODE for func or shift.

====================== ============ ========================================== ======================================
File                   Level        Source                                     Checked against
====================== ============ ========================================== ======================================
LEVEL.gds              both         The final layout (signed off at the        The GDS that the sign-off run read
                                    partition only)
LEVEL.lef              both         Abstract of the final layout, every        Every port of the layout in name,
                                    occupied layer blocked, each input with    direction, use, layer and shape, and
                                    the gate area that it drives inside        the die size
                                    (ANTENNAGATEAREA)
LEVEL.v                both         Netlist without supply ports, cells        The netlist that the sign-off run
                                    without a signal pin left out              exported, and that run's
                                                                               equivalence and LVS results
LEVEL.pg.v             both         Netlist with supply ports                  The same
LEVEL_slow.spef,       both         The sign-off run's extraction, its         Design name and capacitance unit
LEVEL_typ.spef,                     capacitance scaled by 1.12 at slow and
LEVEL_fast.spef                     0.88 at fast, resistance nominal at all
LEVEL_func.sdc,        both         The constraint files of each mode, in the  The hash of each file as the run
LEVEL_shift.sdc                     order the sign-off run read them           read it
LEVEL_MODE_slow.sdc,   both         The constraints as the sign-off run        Not read back
LEVEL_MODE_fast.sdc                 resolved them for each mode and corner
dec_channel_slow.lib,  dec_channel  Timing model of the signed-off layout on   Corner order of every clock-to-output
dec_channel_typ.lib,                the sign-off run's parasitics, one corner  value, and the layout's own port
dec_channel_fast.lib                a session, from the flow's constraints     slacks within 20 ps at each corner
                                    (scan_en free, scan_mode low), without a
                                    driving cell
MANIFEST.txt           both         Sources, files, checks and estimates       Not applicable
====================== ============ ========================================== ======================================

The manifest names the sign-off run and the commit behind every file, lists
each check with its result, and lists the figures that rest on an abstract.
It also states what was not checked: the GDS files are delivered as the
sign-off runs read them, the resolved constraint files are not read back, and
the Liberty is compared with the layout at the constraints it was written
from (zero input slew, 20 fF loads, 5% derates), not at the top's slews. The
Liberty's setup and hold values include the 5% derates, and its
clock-to-output values do not.

The mode files source the port budget script of the sign-off command
(``/opt/signoff/sdc.tcl``), which is not part of the hand-off, so a tool
without it reads the resolved files. Those give times in ns and loads in fF
as the sign-off command writes them, without a ``set_units`` line, where
the cell Liberty is in pF. A tool must read them after ``set_units
-capacitance fF``, or it takes the 20 fF output loads as 20 pF.

The timing figures of the top's own sign-off run (slack, clock latency and
skew, port figures) time the four partitions by their Liberty views, so they
are estimates. Its power and IR drop figures take each partition as a block
that draws the partition's own sign-off power (61.28 mW in run 36, 245.1 mW
for the four) at its place, not as its own cells and grid, so they are
estimates too. The project's flat timing check reads both netlists and their
parasitics and does not rest on the views. Before the views folded in the
derates it read 0.3 ns less slack than the views on the dsp reset into the
partitions (run 11). It reads the kit's cell and macro Liberty at
``$PDK_ROOT`` (cells revision 0.1.4), where the views, the flow and the
sign-off runs read the flow platform's copies (cells revision 0.1.3). On run
36 it passes with setup +0.054 ns and hold +0.012 ns on the kit's revision. A
diagnostic re-run of the flat session on run 36's layouts with the platform's
copy reads +0.225 ns, the top's sign-off setup, so the setup difference is the
revision alone. Its hold of +0.053 ns is on a path that neither level's
sign-off reports (run 36 record). A top that times the partition views against
the newer cell Liberty should allow for it. The fast views use the macro's
fast Liberty at 1.32 V and -55 C, the kit's nearest to the fast_1p32V_m40C
corner of the cells.

10 Open items
=============

The items below are open on release 1.10, both levels of run 44 from one
``make signoff`` of a clean checkout, on which every project check passed.
Run 42's layouts equal those of runs 36, 38 and 40 byte for byte, and run
44 gave run 42's figures and layout pictures, so a figure given for run 36
or run 38 holds for release 1.10. The figures that run 44 did not measure
(the densities of section 10.1 and the flat timing re-run on the platform's
Liberty) are those of runs 36 and 38, carried over on that match and not
on a comparison of databases.

================================ ==================================================================================
Item                             State
================================ ==================================================================================
Top mutants                      23 of 30 caught, 85% required (sign-off item under a ``tool:`` row, tried again
                                 in runs 36 to 38 and 40 to 44). No bench run sees the seven survivors at the
                                 ports. The project's internal checks stand in, and a module-wide form of each
                                 of the seven faults, planted as a patch by the sign-off command's faults check,
                                 fails one of them (runs 39, 40, 42 and 44). The top's release run fails on this
                                 item alone
Liberty revision                 Flow, views and sign-off time with the flow platform's copy of the cell Liberty
                                 (revision 0.1.3). On the kit's revision 0.1.4 the flat check passes with setup
                                 +0.054 ns and hold +0.012 ns (run 36), against +0.225 ns and +0.053 ns in a
                                 diagnostic re-run of the flat session on run 36's layouts with the platform's
                                 copy (run 36 record). Neither level was built or signed off on the newer
                                 revision
Density and fill                 Neither level carries fill, and the sign-off runs do not read the kit's density
                                 rules. The kit's KLayout fill scripts fill only inside a seal ring, and the
                                 flow's own metal fill stage is not enabled, so fill and its density check are
                                 left to the chip. Section 10.1 gives the densities as built
Antenna rounds                   The diode rounds, driven by the strict antenna reading, cleared three gates of
                                 run 20's routed top and the partition's one gate in runs 35, 36, 38, 40, 42
                                 and 44, each at the second reading. A layout still flagged after two rounds stops the flow before
                                 fill and GDS. Other cases that the rounds pass over are listed in the run 23
                                 record
ECO rounds                       Each round routes every net again. In run 36 the top's round 2 lost 0.24 ns of
                                 setup in that reroute; the flow kept round 1, the best
Port clock step                  The step after the tree moves branches earlier only, so an early port register
                                 stays. It judges arrivals with clock wires estimated on Metal3 and Metal4 and
                                 counts the 33 port registers of clk_dsp that sign-off counts. In run 36 it read
                                 0.081 ns after its one move and sign-off read 0.062 ns; in run 34 it read 0.183
                                 ns and sign-off 0.384 ns on an early ``bist_fail[4]`` (runs 32 to 35 record)
Partition utilization            The floorplan check holds the routed partition to 51% to 53% both over the rows
                                 and over the core less the macros and their halos. Run 36 reads 52.9% and 51.2%,
                                 0.1 and 0.2 point inside; the window for both readings is about 2,000 um2 of
                                 routed cell area wide (runs 25, 26, 31 and 32 to 35 records)
Supply feed                      The top's drop figures hold only if the chip feeds each TopMetal2 strap along
                                 its length (section 8). Fed at the strap ends alone, a hand estimate gives
                                 about 1.0% more drop on the straps over the partitions
Partition scan enable            The partition's flow constraints time ``scan_en`` in one clk_dsp period, which
                                 is stricter than the rule of *Linnet-DEC interface*, section 2.1, that the top
                                 now times. The partition was not rebuilt for it
================================ ==================================================================================

The partition gave SIGNOFF PASS, also with ``--release``, in runs 36, 38, 40, 42 and 44, and in
runs 24, 31 and 34 before it. The top, and so the design, is not signed off:
the tops of releases 1.5 to 1.10 and of run 34 are open on the mutant bar
alone, and run 31's top failed the clk_dsp port skew as well.

10.1 Densities as built
-----------------------

The chip's fill must bring each layer over the kit's minimum density. The
table gives the global densities of both levels without fill, from the
sign-off command's DRC check with the kit's density rules on run 36's
layouts (run 37 record), which ``make density-report`` repeated on run
38's (run 38 record). The top's figures
include its four partitions. The report also finds the 800 um window
minimum missed on Activ, Metal1 and Metal2 to Metal5 at the top (Metal2 to
Metal5 in the partition), and no maximum exceeded.

========== ============ ============ ============
Layer      dec_channel  linnet_dec   Minimum
========== ============ ============ ============
Activ      32.52%       27.51%       35%
GatPoly    18.54%       17.66%       15%
Metal1     29.97%       23.72%       35%
Metal2     19.37%       14.00%       35%
Metal3     20.82%       16.19%       35%
Metal4     19.44%       13.48%       35%
Metal5     11.75%       9.36%        35%
TopMetal1  6.03%        5.64%        25%
TopMetal2  0.00%        16.41%       25%
========== ============ ============ ============
