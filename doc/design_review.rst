=============================
Linnet-DEC design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work, by working
concrete cases through it. The cases covered area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second review of the plan added the
cases S1 to S6. The memory test access, which changed the architecture to
close S1, was reviewed in the same way and added T1 to T3. Each finding below
gives the failing case, its severity, the change made or the reason for none,
the test or run that covers it and its state. Bench runs are named by their
``+test`` argument, and runs of the flow by their number in the run records.

2 First review
==============

The findings of the first review are listed below.

==== ======================================== ========= ============================================== ======================================== ================================
No.  Failing case                             Severity  Fix                                            Covered by                               State
==== ======================================== ========= ============================================== ======================================== ================================
R1   Channel disabled and muted, table load   Serious   Only the datapath is gated (stages 0, 3 to     Bench run ``enable``                     Fixed
     broadcast: a gate at the partition root            10). Macros, address, read registers and table
     stops the macro clock, the load is lost            port run on the free clock, A_MEN low while
     and a readback never returns                       disabled and idle
R2   Readback of an unmuted channel steals a  Moderate  Readback only from muted channels, otherwise   Bench run ``memory``                     Fixed
     datapath read, about 25 samples wrong              an error reply and STATUS.RD_LIVE
R3   A twelfth stage with the write strobe    Serious   Write strobe from the top's phase register,    Latency check of bench run ``workload``  Fixed
     moved gives the same outbound sequence             the first write and the beat edge specified,
                                                        the bench checks value and edge of every beat
R4   dsp reset near a table write edge moves  Serious   Macro input registers and the table command    Bench run ``reset_dsp``                  Fixed
     A_ADDR or A_WEN inside the macro's setup           path reset synchronously, a cut-off write
     or hold window                                     reported in STATUS.WR_LOST
R5   One-domain reset releases FIFO pointers  Serious   One re-synchronizer per direction shared by    Bench runs ``reset_dsp``, ``reset_fab``, Fixed
     on different edges, channels slip                  all FIFOs and the handshake, lockstep FIFOs    ``reset_both``
R6   Unmute right after a load sends samples  Moderate  (HB_TAPS + 21) / 2 zero samples after the      Bench run ``enable``                     Fixed
     built from reads made during the load              change, effective edge specified
R7   Utilization read against the figure that Serious   Utilization is cell area over the core less    Floorplan check in CI                    Open: 50.4% over the core less
     counts the macros                                  macros and halos, measured by the project's                                             the macros and halos, 52.1%
                                                        floorplan check                                                                         over the rows (runs 25 and 26);
                                                                                                                                                run 31: 50.9% and 52.6%
R8   Outline has no room for growth after     Serious   Outline from the synthesized area with growth  First placement of the partition (run    Fixed
     synthesis, partition 3 runs into the               and hold cells, hold delay ahead of the DIN    02), floorplan check
     keep-out                                           and BM fan-out, top height from partition
                                                        height
R9   Side columns too narrow for the          Moderate  Columns of 40 um (333 tracks), crossings       Overflow of the partition's global route Fixed. The routed partition with
     crossings over the M1 and M2 span                  budgeted net by net                            (none in runs 06, 08 and 10 after the    the memory test nets waits for
                                                                                                       pair-sum fix of run 02, none in run 13   the closing run
                                                                                                       with the memory test nets), and the
                                                                                                       router's markers on the routed layout
R10  No route from the chip's BIST controller Moderate  None at the time. The requirements fix only    Bench run ``memory``                     Superseded by S1 and the memory
     to the macros                                      the macro count. BIST ports tied inactive,                                              test access (section 4)
                                                        every word reachable through packets
R11  Branch to bus-sample mapping left        Moderate  Branch p reads sample 3-p, stated in the       Asymmetric tables in bench run           Fixed
     implicit                                           specification and the table format             ``workload``
==== ======================================== ========= ============================================== ======================================== ================================

3 Second review
===============

The cases of the second review are listed below.

==== ======================================== ========= ============================================== ======================================== ================================
No.  Failing case                             Severity  Fix                                            Covered by                               State
==== ======================================== ========= ============================================== ======================================== ================================
S1   The chip's BIST controller cannot reach  Serious   A memory test port through both levels,        T1 to T3                                 Fixed by the memory test access
     any macro of the hardened partition                driving the macros' own BIST pins                                                       change
S2   A dsp reset during a table readback      Serious   A command cut off by a reset of the clk_dsp    Bench run ``reset_dsp``                  Fixed
     leaves cfg_parser waiting forever                  side gets one error reply and STATUS.RD_ABORT
S3   After a reset of one domain, enable and  Serious   CTRL sync, by which the handshake sends the    Bench runs ``reset_dsp``, ``reset_fab``  Fixed
     mute differ between the domains                    current CTRL after either reset before any
                                                        command
S4   Asynchronous reset assertion corrupts a  Serious   Every reset of the table command path is a     Bench run ``reset_dsp``, in function     Fixed in function, the timing
     table word other than the one written              register output of clk_dsp and is used         only. A reset inside the setup window is case is not simulated
                                                        synchronously, from the handshake to the       a timing case that simulation cannot
                                                        macros                                         show
S5   Four folded fields of -32768 overflow an Serious   Group sums of 19 bits, y1 of 21 bits           Bench run ``limits``, model self-test    Fixed
     18-bit group sum
S6   32 zero samples do not flush the filters Moderate  Settle count (HB_TAPS + 21) / 2, derived from  Bench run ``enable``, reach assertion of Fixed
     at 47 or 51 taps                                   the reach of a sample                          the model
==== ======================================== ========= ============================================== ======================================== ================================

4 Memory test access
====================

The memory test access gives the chip's BIST controller a port of its own
through both levels (*Linnet-DEC specification*, section 9). Its review
found the cases below.

==== ======================================== ========= ============================================== ======================================== ================================
No.  Failing case                             Severity  Fix                                            Covered by                               State
==== ======================================== ========= ============================================== ======================================== ================================
T1   All channels live, a march test ends     Serious   Entering test mode sets every channel's MUTE   Bench run ``enable`` (a memory test      Fixed. The runs pass in run 16
     with background 0x5 in every word,                 bit and STATUS.TABLES_LOST, and the channels   started with every channel live, zeros 
     bist_en falls, and after the settle                send zeros until the tables are reloaded and   until the tables are loaded again and
     count every channel sends sums of                  MUTE is cleared                                the channels unmuted, STATUS and CTRL
     +/-21,845 terms with no status bit                                                                read back)
T2   A_BIST_EN is untimed and falls 0.4 ns    Serious   A_MEN and A_BIST_MEN low in the cycle before   Assertion bist_en_guard at every macro   Fixed. The runs pass in run 16
     after the edge that captures the last              and after every change of A_BIST_EN, table     in every bench run (the project's      
     read, inside the 0.85 ns address hold at           commands refused until test mode is left,      internal checks on the RTL, in CI).
     slow. The macro's muxes switch to the              guard cycles specified, a written timing       Bench run ``memory`` (bist_en raised and
     functional address and the word is                 exception for A_BIST_EN citing the assertion   dropped next to table writes and
     undefined                                          bist_en_guard                                  readbacks). Bench runs ``reset_dsp`` and
                                                                                                       ``reset_fab`` (a reset during a test)
T3   Test registers behind the datapath clock Serious   Every memory test register on the free clock   Bench run ``memory`` (a march of all 16  Fixed. The runs pass in run 16
     gate. At power-up every channel is                                                                macros with every channel disabled, and
     disabled, A_BIST_EN never rises and 16                                                            one word changed through the fabric on a
     untested macros pass                                                                              disabled channel raising its flag alone)
==== ======================================== ========= ============================================== ======================================== ================================
