=============================
Linnet-DEC interface
=============================

Linnet-DEC is seen at the ports of ``linnet_dec`` and at those of the
channel partition ``dec_channel``, which the top places four times. The
filter function, the pipeline and the physical design are given in
*Linnet-DEC specification*, and pin placement, budgets and views in
*Linnet-DEC integration notes*.

1 Conventions
=============

Every edge named here is a rising edge. "Edge k of clk_dsp" counts clk_dsp
edges. A clk_fab edge is *after* a clk_dsp edge when it is strictly later in
time, and the same holds the other way round. The two clocks are asynchronous.
In functional mode they run at their rated frequencies (section 2.1), and the
edge counts of this document hold for that pair only.
Timing below is exact for edges that do not coincide, which is how the
testbench runs them. In silicon each crossing may take one edge more or less
of the receiving clock when the edges fall within a synchronizer's aperture.

A register written at an edge of one clock is *seen* by the other clock at the
third edge of that clock after it: two synchronizer stages capture it at the
first two edges, and registers that depend on it change at the third. This
rule fixes every crossing delay below. Payloads that cross (command words,
responses and FIFO words) are held stable while a synchronized toggle or
pointer qualifies them.

A stream word is *accepted* at a clk_fab edge at which valid and ready are
both high. The sender may change or withdraw a word that has not been
accepted. A memory test input is *sampled* at the clk_dsp edge at which the
top's pin register captures it.

2 Ports
=======

2.1 Top level
-------------

The ports of ``linnet_dec`` are listed below.

=================== ====== ====== ========== =========================================
Port                Dir    Width  Clock      Function
=================== ====== ====== ========== =========================================
clk_dsp             in     1                 Modulator clock divided by four, 117.5 MHz
rst_dsp_n           in     1      async      DSP domain reset, active low
clk_fab             in     1                 Fabric clock, 100 MHz
rst_fab_n           in     1      async      Fabric domain reset, active low
mod0_data           in     12     clk_dsp    Channel 0 modulator bus (antenna 0 I)
mod1_data           in     12     clk_dsp    Channel 1 modulator bus (antenna 0 Q)
mod2_data           in     12     clk_dsp    Channel 2 modulator bus (antenna 1 I)
mod3_data           in     12     clk_dsp    Channel 3 modulator bus (antenna 1 Q)
fab_in_data         in     32     clk_fab    Inbound configuration word
fab_in_valid        in     1      clk_fab    Inbound word valid
fab_in_ready        out    1      clk_fab    Inbound word ready
fab_out_data        out    64     clk_fab    Outbound beat
fab_out_valid       out    1      clk_fab    Outbound beat valid
fab_out_ready       in     1      clk_fab    Outbound beat ready
fab_out_reply       out    1      clk_fab    Beat is a reply, not samples
bist_en             in     1      clk_dsp    Memory test mode
bist_wen            in     1      clk_dsp    Memory test write of bist_addr
bist_ren            in     1      clk_dsp    Memory test read and compare of bist_addr
bist_clear          in     1      clk_dsp    Clears every memory test fail flag
bist_addr           in     8      clk_dsp    Memory test word address
bist_data           in     4      clk_dsp    Data background, repeated 16 times
bist_fail           out    16     clk_dsp    Sticky fail flag, bit 4c+b for branch b of channel c
scan_en             in     1                 Scan shift enable
scan_mode           in     1                 Scan mode, bypasses reset synchronizers
scan_in             in     10                Scan chain inputs
scan_out            out    10                Scan chain outputs
=================== ====== ====== ========== =========================================

The top has 207 signal ports. Each modulator bus carries four 3-bit samples
per clk_dsp cycle. Sample k is in bits 3k+2:3k and sample 3 is the newest.
Code c stands for the level 2c-7.

Scan chains 2c and 2c+1 run through channel partition c. Chain 8 is the top's
clk_dsp chain and chain 9 its clk_fab chain. In the RTL the scan outputs are
driven low and the chains are stitched by the flow. ``scan_en`` and
``scan_mode`` must be held low in functional use. ``scan_en`` high also
opens every channel's datapath clock gate.

In scan use both clocks run at the 40 ns shift period and rise together at
the ports. The tester changes ``scan_en`` only 5 to 20 ns after a rising
edge of both clocks at the ports, so that every register has taken the edge
before the change arrives, and the next rising edge of each clock comes at
least 20 ns after the change. Capture edges therefore come at the shift
period too. The top's flow constraints time ``scan_en`` to this rule, with
the capturing edge four clock periods after the launching one. The
partition's flow constraints time it in one clk_dsp period from its budget,
which is stricter, and neither sign-off mode times its changes.

2.2 Channel partition
---------------------

The ports of ``dec_channel`` are listed below. Every output comes from a
register. Every input is driven from a register of the top, except
``mod_data``, ``scan_en``, ``scan_mode`` and ``scan_in``, which come
straight from the top's pins. The partition's own port register is stage 0
of the pipeline, so a register of the top on ``mod_data`` would add a cycle
to the latency. All ports are timed on clk_dsp.

=============== ====== ====== =====================================================
Port            Dir    Width  Function
=============== ====== ====== =====================================================
clk_dsp         in     1      Partition clock
rst_n           in     1      DSP reset from the top's synchronizer, changes only at clk_dsp edges
mod_data        in     12     Modulator bus of this channel
dec_phase       in     1      Decimation phase, smp_valid one cycle later
chan_en         in     1      Channel enable, opens the datapath clock gate
chan_mute       in     1      Channel mute
tbl_wr          in     1      Table field write
tbl_rd          in     1      Table field read
tbl_branch      in     2      Table branch (macro)
tbl_field       in     2      Field (tap group) within the 64-bit word
tbl_addr        in     8      Table word address
tbl_wdata       in     16     Field write data
tbl_rdata       out    16     Field read data
tbl_rvalid      out    1      Read data valid, one cycle
smp_data        out    16     Rounded, saturated sample (stage 10)
smp_valid       out    1      smp_data is a kept sample
sat_event       out    1      smp_data saturated, kept sample, channel not muted
bist_en         in     1      Memory test mode, from the top's pin register
bist_wen        in     1      Memory test write
bist_ren        in     1      Memory test read and compare
bist_clear      in     1      Clears the fail flags
bist_addr       in     8      Memory test word address
bist_data       in     4      Data background
bist_fail       out    4      Sticky fail flag of branch b in bit b
scan_en         in     1      Scan shift enable
scan_mode       in     1      Scan mode, drives nothing inside the partition
scan_in         in     2      Scan chain inputs
scan_out        out    2      Scan chain outputs
=============== ====== ====== =====================================================

The partition has 108 signal ports. A table access sampled at clk_dsp edge a
behaves as follows.

* ``tbl_wr`` high at edge a writes ``tbl_wdata`` into field ``tbl_field`` of
  word ``tbl_addr`` of macro ``tbl_branch`` at edge a+1. The other fields of
  the word keep their values.
* ``tbl_rd`` high at edge a gives the field on ``tbl_rdata`` with
  ``tbl_rvalid`` high in the cycle from edge a+3 to edge a+4. ``tbl_rdata``
  holds its value until the next read.
* In the cycle in which the macro of ``tbl_branch`` serves the table access,
  its datapath read is replaced, so the channel's output is wrong for a
  while. The top only accesses tables of muted channels.
* ``tbl_wr`` and ``tbl_rd`` are never high together.
* A table access is not carried out at the macro while the memory test holds
  its functional select low (section 8.2).

``smp_valid`` is ``dec_phase`` delayed by one cycle and is high in exactly the
cycles that end at a FIFO write edge. ``sat_event`` is high in such a cycle
when ``smp_data`` was clipped by saturation and ``chan_mute`` is low.

A memory test command sampled by the partition at edge p (p = s+1 for a
command sampled by the top at edge s) acts at the macros at edge p+3, and a
read sets its flag on ``bist_fail`` at edge p+5. Section 8 gives the timing
from the top's pins.

3 Clocks and resets
===================

3.1 Reset synchronization
-------------------------

Both reset inputs are asynchronous and active low. They are synchronized as
below. In scan mode (``scan_mode`` high) the synchronizers are bypassed.
dsp_rst_n then follows rst_dsp_n and fab_rst_n follows rst_fab_n, and both
dsp_xrst_n and fab_xrst_n follow the AND of the two reset inputs, so that
neither side accepts a transfer while the other is held in reset.

=============== ========= ==============================================================
Reset           Clock     Source
=============== ========= ==============================================================
dsp_rst_n       clk_dsp   rst_dsp_n through three flip-flops
fab_rst_n       clk_fab   rst_fab_n through two flip-flops
dsp_xrst_n      clk_dsp   Register of dsp_rst_n AND (fab_rst_n through two clk_dsp flip-flops)
fab_xrst_n      clk_fab   Register of fab_rst_n AND (dsp_xrst_n through two clk_fab flip-flops)
=============== ========= ==============================================================

The third flip-flop of the dsp reset synchronizer is built five times, once
for the top and once beside each partition's ``rst_n`` pin. The five copies
take the same second stage and change at the same edges, so they are one
reset, dsp_rst_n, below. The common second stage lets a first stage that
resolves late release every copy on the same edge.

Each is low while asserted. dsp_rst_n follows its pin three edges late and
fab_rst_n two edges late, in both directions. Logic held by a reset works
normally at the clock edge at which the reset falls. clk_fab logic is reset
asynchronously and is cleared just after that edge. clk_dsp logic is reset
synchronously and is cleared at the next edge, with these exceptions. The FIFO
write pointer and the handshake acknowledge are cleared two edges later still,
so that the clk_fab side is already in reset when their cleared values reach
it. The decimation phase of dsp_ctrl is reset asynchronously, so no FIFO write
follows the edge at which dsp_xrst_n falls. The channel datapaths, but for the
registers that drive macro inputs (below), and the compare registers and fail
flags of the partitions, are cleared asynchronously when rst_n falls (section
6.2). Held payloads (command and response words of the handshake, FIFO
storage) have no reset. The reset scopes are listed below.

=============== ================================================================================
Reset           Logic held in reset
=============== ================================================================================
dsp_rst_n       Channel partitions (their ``rst_n``), with their memory test registers and
                fail flags, and the top's memory test registers and test mode register
dsp_xrst_n      dsp_ctrl (phase, write strobe, clk_dsp copies of enable and mute, settle
                counters, clk_dsp status bits, table command sequencer), FIFO write sides,
                clk_dsp side of the command handshake
fab_rst_n       cfg_parser, cfg_regs, out_framer, the clk_fab synchronizer of test mode
fab_xrst_n      FIFO read sides, clk_fab side of the command handshake
=============== ================================================================================

A reset of either input therefore clears the crossing state on both sides.
The clk_dsp side always leaves reset first: dsp_xrst_n rises at clk_dsp edge
X, and fab_xrst_n rises at clk_fab edge Y, the third clk_fab edge after X.
With rst_fab_n held high, X is the fourth clk_dsp edge after rst_dsp_n rises.
With rst_dsp_n held high, X is the third clk_dsp edge after the second clk_fab
edge after rst_fab_n rises. With both, X is the later of the two.

Registers that drive macro inputs, and every register of the table command
path from the clk_dsp side of the handshake to the macros, are reset
synchronously, so a reset never moves a macro input inside a cycle. The
partition's memory test pin register is reset synchronously too. The two
registers behind it that drive A_BIST_EN have no reset and follow it, so a
reset moves A_BIST_EN only with its guard cycles (section 8.2).

3.2 Minimum reset length
------------------------

Each reset input must be held low for at least 100 ns with both clocks
running. This covers two clk_dsp or clk_fab periods to capture the input, two
more of the other clock to carry dsp_xrst_n or fab_rst_n across, and three
periods of each clock in which both sides of the handshake are held in reset
together, with margin (2 x 10 + 2 x 10 + 3 x 8.51 + 3 x 10 = 95.5 ns). The
memory test pipeline up to A_BIST_EN is cleared within six clk_dsp edges of
the input falling, three to carry it through the synchronizer and three to
clear the registers. The two resets may be asserted and released in any order.

3.3 What each reset does alone
------------------------------

A reset of rst_dsp_n alone clears the channel datapaths, the FIFOs, the clk_dsp
status bits, the clk_dsp copies of enable and mute, the memory test registers
of both levels and the fail flags. Configuration registers and the clk_fab
status bits keep their values, and the table contents are kept. A command
that is outstanding on the handshake when fab_xrst_n falls is cut off: a
table load word is reported in ``WR_LOST``, a table or status readback gets
one error reply and sets ``RD_ABORT``, and a CTRL update or a status clear is
dropped (the enable and mute values are sent again after the reset). A beat
that out_framer already presents is kept until it is accepted. A memory test
in progress is stopped, and it goes on from the pins when rst_dsp_n is
released, as a new test (section 8.4).

A reset of rst_fab_n alone clears cfg_parser, cfg_regs, out_framer, the FIFOs,
the clk_dsp status bits and the clk_dsp copies of enable and mute. A packet in
progress is lost, and so are a reply waiting in the reply slot and a beat
that out_framer presents, whose ``fab_out_valid`` falls without an
acceptance. cfg_parser expects a header after the reset, so the sender
must start again with a header, and any remaining word of the cut packet is
parsed as one. The channel datapaths and the memory test are not reset,
and the table contents are kept. A table load word in progress on the clk_dsp
side is either completed or stopped between fields. Nothing reports such a
word, so a table load whose last word had not completed (fab_in_ready still
low after it) when the reset began must be sent again. When the memory test is
running while fab_rst_n is released, CTRL.MUTE and STATUS.TABLES_LOST are set
again (section 8.4). A test that starts and ends while fab_rst_n is low is not
seen on the clk_fab side, so TABLES_LOST stays clear although the tables were
overwritten. CTRL leaves reset with every MUTE bit set, so no channel uses
them, but the host must load the tables again after a reset of rst_fab_n
unless it knows that no memory test ran during it.

After either reset, the clk_fab side of the handshake sends the current CTRL
value (CTRL sync) at edge Y+1, before it accepts any command.
``fab_in_ready`` stays low until CTRL sync is complete. The channels write
zeros until CTRL sync takes effect and then settle as in section 6.3.

Whenever a table load word is cut off, each of its four fields holds either
its old or its new value. No other word changes.

4 Registers
===========

Registers are 32 bits wide at byte addresses. Every other address is
unmapped.

======= ======== ======= =========== =====================================================
Address Name     Access  Reset       Function
======= ======== ======= =========== =====================================================
0x00    ID       RO      0x4C440100  Identification, HB_TAPS in bits 7:0
                         + HB_TAPS
0x04    CTRL     RW      0x00000F00  Channel enable and mute
0x08    STATUS   RW1C    0x00000000  Sticky status
======= ======== ======= =========== =====================================================

With HB_TAPS at 47, ID reads 0x4C44012F. The CTRL fields are listed below.
Other bits read as zero and ignore writes.

====== ======== =============================================================
Bits   Field    Function
====== ======== =============================================================
3:0    EN       Channel c enabled when bit c is set
11:8   MUTE     Channel c muted when bit 8+c is set
====== ======== =============================================================

A CTRL write accepted while the clk_fab side sees test mode (section 8.4)
sets every MUTE bit whatever its data, and EN takes the written value. At the
clk_fab edge at which that side first sees test mode, every MUTE bit is set.

The STATUS bits are listed below. Other bits read as zero. A bit is set by its
event and cleared by writing 1 to it. An event in the same cycle as the clear
wins. Bits 7:0 are held in clk_fab and cleared only by rst_fab_n and by
writes. Bits 15:8 are held in clk_dsp, cleared by dsp_xrst_n, and read and
cleared through the handshake.

====== ============== ======= ===========================================================
Bit    Name           Clock   Set by
====== ============== ======= ===========================================================
0      BAD_PKT        fab     A header with an undefined opcode
1      BAD_ADDR       fab     A register read or write of an unmapped address, or a write to ID
2      RD_LIVE        fab     A table readback of an unmuted channel
3      LOAD_NONE      fab     A table load header while no channel is muted
4      WR_LOST        fab     A table load word cut off by a reset of the clk_dsp side
5      RD_ABORT       fab     A readback cut off by a reset of the clk_dsp side
6      TEST_REFUSED   fab     A table load word or readback refused because of the memory test
7      TABLES_LOST    fab     The clk_fab side first seeing test mode, the tables are overwritten
8      OVERFLOW       dsp     A FIFO write edge at which the FIFOs are full
15:12  SAT            dsp     Bit 12+c, a live sample of channel c saturated
====== ============== ======= ===========================================================

5 Inbound packets
=================

5.1 Formats
-----------

Every packet starts with a header word whose bits 31:28 are the opcode. Bits
marked reserved are ignored.

======= ========== ======= ==================================================================
Opcode  Packet     Words   Header fields
======= ========== ======= ==================================================================
0x1     REG_WRITE  2       7:0 address. The second word is the data.
0x2     REG_READ   1       7:0 address
0x3     TBL_LOAD   1+2N    25:24 branch, 23:16 N-1 (1 to 256 words), 7:0 first word address
0x4     TBL_READ   1       27:26 channel, 25:24 branch, 23:22 field, 7:0 word address
======= ========== ======= ==================================================================

A TBL_LOAD carries N table words of two data words each. The first holds field
0 in bits 15:0 and field 1 in bits 31:16, the second field 2 and field 3. The
word address increments after each table word and wraps from 255 to 0. The
load goes to every channel whose MUTE bit is set before the edge that accepts
the header, enabled or not. The set is kept for the whole packet, also when
the start of a memory test sets every MUTE bit in the middle of it (section
8.5). The table format and the fold are given in *Linnet-DEC specification*,
section 3.

5.2 Acceptance and effects
--------------------------

``fab_in_ready`` is high in a cycle when fab_rst_n and fab_xrst_n are high, no
handshake command (including CTRL sync) is outstanding and the reply slot is
empty. Each effect below happens at the clk_fab edge that accepts the word
named.

============================ ============ ================================================================================
Packet                       Word         Effect at the accepting edge
============================ ============ ================================================================================
REG_WRITE CTRL               data         CTRL updated, CTRL command sent on the handshake
REG_WRITE STATUS             data         Bits 7:0 cleared where written 1, status clear command sent
REG_WRITE ID or unmapped     data         BAD_ADDR set, nothing else
REG_READ ID or CTRL          header       Register reply, with the value held before that edge, loaded into the reply slot
REG_READ STATUS              header       Status read command sent
REG_READ unmapped            header       Error reply loaded, BAD_ADDR set
TBL_LOAD, a channel muted    2nd of word  Table write command sent for that word
TBL_LOAD, no channel muted   header       LOAD_NONE set, the data words are accepted and dropped
TBL_READ, channel muted      header       Table read command sent
TBL_READ, channel unmuted    header       Error reply loaded, RD_LIVE set
Undefined opcode             header       BAD_PKT set, the word is dropped, the next word is a header
============================ ============ ================================================================================

A command sent on the handshake keeps ``fab_in_ready`` low until it is
complete. A packet's words may arrive back to back, and the next packet's
header may follow the last word directly.

5.3 Handshake timing
--------------------

A command is sent at clk_fab edge F. The clk_dsp side starts it at edge D, the
third clk_dsp edge after F, and finishes it at edge A.

================= =========================================================== =====
Command           Action on the clk_dsp side                                  A
================= =========================================================== =====
CTRL, CTRL sync   clk_dsp copies of EN and MUTE updated at D                  D
Table write       Field g written to the muted channels' partition ports at   D+4
                  edge D+g (``tbl_wr`` sampled by the partitions at D+g+1)
Table read        ``tbl_rd`` to the partition at D, data taken at D+5         D+5
Refused table     Nothing sent to the partitions (section 8.5)                D
command
Status read       Bits 15:8 as held before D                                  D
Status clear      Bits 15:8 cleared where the mask is 1, at D                 D
================= =========================================================== =====

A table write is acknowledged at D+4, the edge at which the partitions take
field 3. The table command sequencer and its acknowledge are held by dsp_rst_n
as well as dsp_xrst_n, so the acknowledge is given only when the partitions
have taken every field. The acknowledge toggle itself is reset by dsp_xrst_n
alone. A table write cut off by a reset of rst_dsp_n alone is therefore always
reported in WR_LOST, and one cut off by rst_fab_n is not (section 3.3). A table
command refused at its start (section 8.5) sends nothing to the partitions and
is acknowledged at D whatever the state of dsp_rst_n.

The clk_fab side sees completion at G, the third clk_fab edge after A. At G
the command is no longer outstanding and a read reply is loaded into the reply
slot. A status read returns bits 7:0 as held before G together with bits 15:8
from the clk_dsp side. A table command that the clk_dsp side refused sets
TEST_REFUSED at G, and a refused readback loads an error reply at G.

If fab_xrst_n falls while a command is outstanding, the command is cut off at
the next clk_fab edge, as section 3.3 describes. An error reply for a cut-off
readback is loaded into the reply slot at that edge.

6 Samples
=========

6.1 Decimation phase and FIFO writes
------------------------------------

dsp_ctrl writes the four FIFOs together at every second clk_dsp edge. The
first FIFO write edge after a reset is X+2, then X+4, X+6 and so on. The
sample written at edge W is the stage 10 result for the modulator word that
the port register captured at edge W-11 (*Linnet-DEC specification*, section
4). The FIFO write strobe comes from dsp_ctrl and never from ``smp_valid``.

6.2 What is written
-------------------

At a FIFO write edge W the value written for channel c is its ``smp_data``
when channel c is *live* before W, and zero otherwise. The partitions clear
their datapath asynchronously when ``rst_n`` falls, one edge before
dsp_xrst_n, so a live channel writes zero at the one write edge that can fall
between the two. A channel is live when its clk_dsp EN bit is set, its clk_dsp
MUTE bit is clear and its settle count is zero. The memory test holds every
clk_dsp MUTE bit set (section 8.5). STATUS.SAT bit 12+c is set at W when
channel c is live and ``sat_event`` is high, also when the FIFOs are full and
the sample is not written.

The FIFOs hold 16 words each. When they are full as seen before W, nothing is
written and OVERFLOW is set. The four FIFOs always hold the same number of
words, so channel alignment never slips.

6.3 Enable and mute settle
--------------------------

A CTRL command that takes effect at clk_dsp edge D and makes channel c enabled
and unmuted where it was not before loads its settle count with
(HB_TAPS + 21) / 2, which is 34 at 47 taps. The count falls by one at each
FIFO write edge after D. So channel c writes zeros at the first
(HB_TAPS + 21) / 2 write edges after D and its own samples from then on. Each
of those samples is built from table reads made after D. Disabling or muting
a channel takes effect at the first write edge after D.

7 Outbound stream
=================

7.1 Beats
---------

A sample beat carries one sample of each channel, all written at the same
edge. A reply beat answers a read.

============= ============ ======================================================================================
fab_out_reply Bits         Content
============= ============ ======================================================================================
0             16c+15:16c   Sample of channel c, two's complement
1             63:60        Reply kind: 0x1 register, 0x2 table field, 0xF error
1             59:32        Bits 27:0 of the request header
1             31:0         Register value, or table field in bits 15:0 with bits 31:16 zero, or zero for an error
============= ============ ======================================================================================

7.2 Timing and order
--------------------

out_framer holds one beat. At each clk_fab edge at which it is empty or its
beat is accepted, it loads a sample beat if the FIFOs are seen non-empty,
else the reply slot if it is full, else it stays empty. Sample beats
therefore go first, and replies fill idle cycles. ``fab_out_valid``,
``fab_out_data`` and ``fab_out_reply`` hold until the beat is accepted,
except that a reset of rst_fab_n drops the beat (section 3.3). While
``fab_out_valid`` is low, ``fab_out_reply`` is low and ``fab_out_data``
carries no meaning. It keeps the last beat, or is zero after a reset of
rst_fab_n.

The FIFO read side sees a write at edge W at the third clk_fab edge after W,
and not before Y+3 after a reset. With ``fab_out_ready`` high, the sample beat
written at W is presented from that edge and accepted at the next one. One
sample beat is taken from the FIFOs per clk_fab cycle while they are non-empty.

At full rate the stream carries 58.75 Mbeat/s of samples on 100 MHz, 58.75%
of its cycles.

8 Memory test port
==================

8.1 Commands
------------

The chip's memory BIST controller drives the ``bist_*`` inputs on clk_dsp.
Each command acts on the word ``bist_addr`` of all 16 macros at once, and the
data word is ``bist_data`` repeated 16 times (bit i of the word is bit i mod 4
of ``bist_data``). The commands are listed below for inputs sampled at edge s.

================================ ==============================================================
Inputs sampled at edge s         Effect
================================ ==============================================================
bist_wen high                    The word is written into every macro at edge s+4
bist_ren high, bist_wen low      The word is read from every macro at edge s+4, captured at
                                 s+5 and compared with the data word sampled at s. A mismatch
                                 sets the fail flag of that macro at s+6, seen on ``bist_fail``
                                 after edge s+7
bist_wen and bist_ren high       A write, as above
bist_clear high                  Every fail flag is cleared at s+6 (section 8.3)
================================ ==============================================================

A write or read sampled at edge s is carried out only when ``bist_en`` is
sampled high at edges s-1, s and s+1 (section 8.2). Otherwise it makes no
access, no compare and no flag. A write sampled at edge s is seen by a read
sampled at edge s+1 or later. Commands may be given at every edge.

Bit 4c+b of ``bist_fail`` is the flag of branch b of channel c. The
``bist_fail`` register changes only at clk_dsp edges.

8.2 Guard cycles
----------------

A_BIST_EN of every macro follows ``bist_en`` sampled at edge s from edge s+3.
The functional select A_MEN and the test select A_BIST_MEN of every macro are
both low in the cycle before and in the cycle after each edge at which
A_BIST_EN changes, and A_MEN is low whenever A_BIST_EN is high. From the pins
this gives the following rules.

* A_BIST_MEN is high after edge s+3 only for a write or read sampled at edge
  s with ``bist_en`` sampled high at s-1, s and s+1.
* A_MEN may be high after edge e only when ``bist_en`` was sampled low at
  edges e-4, e-3 and e-2.

The controller must therefore raise ``bist_en`` at least one cycle before its
first command and drop it at least one cycle after its last. A command
sampled at the first edge at which ``bist_en`` is sampled high, or at the
last, is dropped.

8.3 Fail flags and clear
------------------------

The flags are sticky. ``bist_clear`` sampled at edge s clears the flags of
every partition at s+6, whether ``bist_en`` is high or not, and ``bist_fail``
reads zero after edge s+7. The clear and the compare of a read sampled at the
same edge act at the same edge s+6. A read sampled at the same edge as
``bist_clear`` or later sets its flag after the clear, and the results of
reads sampled earlier are cleared. dsp_rst_n clears every flag.

8.4 Test mode
-------------

Let s be an edge at which ``bist_en`` is sampled high after being sampled low,
and t the first edge after s at which it is sampled low again. The clk_dsp
side is *in test mode* after each edge from s to t+3, that is, after edge e
whenever ``bist_en`` was sampled high at one of the edges e-4 to e. The macros
have left test mode by then, because A_BIST_EN falls at edge t+3 and the
guard cycle after it ends at t+4.

The top's test mode register is high after the edges s+1 to t+3, and the
clk_fab side sees its changes by the rule of section 1. It sees test mode at
the clk_fab edges from the third after s+1 to the second after t+4. At the
first of them CTRL.MUTE is set to 1111 and STATUS.TABLES_LOST is set.

Once sampled high, ``bist_en`` must be sampled high at two edges at least
(t no earlier than s+2). A test needs more anyway, since a command is carried
out only with ``bist_en`` sampled high at the edges before and after it
(section 8.2). After a one-edge pulse, a CTRL write accepted at the clk_fab
edge before that side sees test mode can take effect at edge s+6, after the
clk_dsp MUTE copies are released at t+4, and leave them clear while CTRL.MUTE
reads 1111.

A test started by ``bist_en`` held high through a dsp reset is a new test
when dsp_rst_n rises. After a reset of rst_fab_n during a test, the clk_fab
side sees test mode again at the third clk_fab edge after fab_rst_n rises,
and sets CTRL.MUTE and STATUS.TABLES_LOST again.

8.5 Effects on the function
---------------------------

The clk_dsp copies of the MUTE bits are set at every edge from s+1 to t+4,
and a CTRL command that takes effect at one of those edges sets every MUTE bit
too. So every channel writes zeros into its FIFO from write edge s+2 on, and
the copies stay set after the test until a CTRL command clears them. The test
overwrites the tables, and the host must load them again before it clears
MUTE. The settle count of section 6.3 then applies.

The two sides see the end of test mode at different times. A CTRL write
accepted at a clk_fab edge after clk_dsp edge t+2, and no later than the
second clk_fab edge after t+4, reaches the clk_dsp side after its test mode
has ended. The command carries the value that CTRL stores, with every MUTE
bit set, so CTRL.MUTE reads 1111 and the clk_dsp copies take 1111 as well.
A CTRL write after that window takes the written MUTE on both sides.

A table command that the clk_dsp side starts at edge D is refused when the
clk_dsp side is in test mode after edge D-1, that is, when ``bist_en`` was
sampled high at one of the edges D-5 to D-1. It is also refused when test
mode begins while it is in progress, which for a table write is when
``bist_en`` is sampled high at one of the edges D to D+3, and for a table
read at one of the edges D to D+4. The outcomes are listed below.

=============================== ============================================================
Refused command                 Outcome
=============================== ============================================================
Table write refused at its      No field is written. Acknowledged at D, TEST_REFUSED set at G
start
Table write in progress         Each field holds its old or its new value, acknowledged at
                                D+4, TEST_REFUSED set at G
Table read                      Error reply (kind 0xF, value 0) loaded at G, TEST_REFUSED
                                set at G. Acknowledged at D when refused at its start, at
                                D+5 when refused in progress
=============================== ============================================================

A TBL_READ of a channel that the clk_fab side still holds unmuted gets its
error reply and RD_LIVE from the parser, as in section 5.2, and makes no
command.

9 Conflicts
===========

Where two requests meet on one address or resource, the outcome is as below.

======================================= =====================================================================
Case                                    Outcome
======================================= =====================================================================
Table write and datapath read           The write takes the macro for one cycle and that read is lost. Loads
                                        go only to muted channels, and the settle count covers the reads.
Table read of an unmuted channel        Error reply, RD_LIVE set, no access to the partition
Table load with no muted channel        LOAD_NONE set, data words accepted and dropped
Table load and readback, one word       One command is outstanding at a time and commands complete in the
                                        order of their packets, so a readback after a load word returns
                                        the new field, and one before it the old field
Table load or readback in test mode     Refused as section 8.5 gives, TEST_REFUSED set
CTRL write in test mode                 MUTE stays 1111 in CTRL and in the clk_dsp copies, EN takes the
                                        written value (section 8.4)
CTRL write as test mode ends            Accepted between clk_dsp edge t+2 and the second clk_fab edge
                                        after t+4: MUTE is 1111 in CTRL and in the clk_dsp copies,
                                        EN takes the written value (section 8.5)
Test mode entry and CTRL write          Every MUTE bit ends set, whichever is first, with ``bist_en`` high
                                        at two edges at least (section 8.4)
Test mode entry inside a table load     The remaining words go to the channels muted at the header, or are
                                        dropped if none was. Words that meet test mode are refused
                                        (section 8.5)
Register write and rst_dsp_n            The clk_fab register takes the write. A CTRL or status clear command
                                        outstanding when fab_xrst_n falls is dropped, and CTRL sync sends
                                        the register value after the reset (section 3.3). No word is
                                        accepted while fab_xrst_n is low, so a later write waits.
Register write and rst_fab_n            The write is lost with its packet, and CTRL and STATUS reset
bist_wen and bist_ren together          A write
bist_clear and a read at one edge       The clear acts first, the read's result stays (section 8.3)
Test command next to a bist_en change   Dropped, section 8.2
FIFO full, outbound stream stalled      The write is skipped on all four FIFOs, OVERFLOW set
Reply and sample beat both waiting      The sample beat goes first. A reply in the slot waits while the
                                        FIFOs are seen non-empty, and no sample is dropped for it.
Reply beat held while the FIFOs fill    The beat presented is kept until accepted, the FIFOs fill and
                                        overflow as above, and samples then go first again
Status event and status clear           The event wins
rst_dsp_n during a command              Section 3.3
rst_fab_n during a packet               The packet is lost, section 3.3
Back-to-back packets                    Accepted on consecutive edges while ready is high
Undefined opcode                        BAD_PKT set, one word dropped, the next word is a header
Unmute or enable                        (HB_TAPS + 21) / 2 zero samples first, section 6.3
First FIFO write after a reset          Edge X+2, section 6.1
======================================= =====================================================================
