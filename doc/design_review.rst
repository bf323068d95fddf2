=============================
Linnet-DEC design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the
design's own hazards. A second review of the plan added the cases S1 to S6.
Each finding below gives the failing case, its severity, the change made or
the reason for none, and the test or run that covers it. Bench runs are named
by their ``+test`` argument.

2 Findings
==========

The findings of the first review are listed below.

==== ======================================== ========= ================================================ ==========================================
No.  Failing case                             Severity  Fix                                              Covered by
==== ======================================== ========= ================================================ ==========================================
R1   Channel disabled and muted, table load   Serious   Only the datapath is gated (stages 0, 3 to 10).  Bench run ``enable``
     broadcast: a gate at the partition root            Macros, address, read registers and table port
     stops the macro clock, the load is lost            run on the free clock, A_MEN low while disabled
     and a readback never returns                       and idle
R2   Readback of an unmuted channel steals a  Moderate  Readback only from muted channels, otherwise an   Bench run ``memory``
     datapath read, about 25 samples wrong              error reply and STATUS.RD_LIVE
R3   A twelfth stage with the write strobe    Serious   Write strobe from the top's phase register, the  Latency check of bench run ``workload``
     moved gives the same outbound sequence             first write and the beat edge specified, the
                                                        bench checks value and edge of every beat
R4   dsp reset near a table write edge moves  Serious   Macro input registers and the table command      Bench run ``reset_dsp``
     A_ADDR or A_WEN inside the macro's                 path reset synchronously, a cut-off write
     setup or hold window                               reported in STATUS.WR_LOST
R5   One-domain reset releases FIFO pointers  Serious   One re-synchronizer per direction shared by all  Bench runs ``reset_dsp``, ``reset_fab``,
     on different edges, channels slip                  FIFOs and the handshake, lockstep FIFOs          ``reset_both``
R6   Unmute right after a load sends samples  Moderate  (HB_TAPS + 21) / 2 zero samples after the        Bench run ``enable``
     built from reads made during the load              change, effective edge specified
R7   Utilization read against the figure      Serious   Utilization is cell area over the core less      Floorplan check in CI
     that counts the macros                             macros and halos, measured by the project
R8   Outline has no room for growth after     Serious   Outline from 1.2 times synthesized area plus     First placement of the partition,
     synthesis, partition 3 runs into the               hold cells, hold delay ahead of the DIN and BM   floorplan check
     keep-out                                           fan-out, top height from partition height
R9   Side columns too narrow for the          Moderate  Columns of 40 um (333 tracks), crossings         Partition global route with no overflow
     crossings over the M1 and M2 span                  budgeted net by net
R10  No route from the chip's BIST            Moderate  None in the design: the requirements fix only    Bench run ``memory``
     controller to the macros                           the macro count. BIST ports tied inactive,
                                                        every word reachable through packets. See S1
R11  Branch to bus-sample mapping left        Moderate  Branch p reads sample 3-p, stated in the         Asymmetric tables in bench run ``workload``
     implicit                                           specification and the table format
==== ======================================== ========= ================================================ ==========================================

The cases of the second review are listed below.

==== ======================================== ========= ================================================ ==========================================
No.  Failing case                             Severity  Fix                                              Covered by
==== ======================================== ========= ================================================ ==========================================
S1   The chip's BIST controller cannot reach  Serious   Open. A narrow BIST port through both levels     Not covered, listed in signoff/pending
     any macro of the hardened partition                needs an architecture change with its own
                                                        review, pin and track budgets
S2   A dsp reset during a table readback      Serious   A command cut off by a reset of the clk_dsp      Bench run ``reset_dsp``
     leaves cfg_parser waiting forever                  side gets one error reply and STATUS.RD_ABORT
S3   After a reset of one domain, enable and  Serious   CTRL sync: after either reset the handshake      Bench runs ``reset_dsp``, ``reset_fab``
     mute differ between the domains                    sends the current CTRL before any command
S4   Asynchronous reset assertion corrupts a  Serious   Every reset of the table command path is a       Bench run ``reset_dsp`` (function only,
     table word other than the one written              register output of clk_dsp and is used           a reset inside the setup window is a
                                                        synchronously, from the handshake to the macros  timing case that simulation cannot show)
S5   Four folded fields of -32768 overflow    Serious   Group sums of 19 bits, y1 of 21 bits             Bench run ``limits``,
     an 18-bit group sum                                                                                 model self-test
S6   32 zero samples do not flush the         Moderate  Settle count (HB_TAPS + 21) / 2, derived from    Bench run ``enable``, reach
     filters at 47 or 51 taps                           the reach of a sample                            assertion of the model
==== ======================================== ========= ================================================ ==========================================
