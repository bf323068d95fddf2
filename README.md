# Linnet-DEC

Linnet-DEC is the four-channel sigma-delta decimation filter of a two-antenna
SiGe receiver, implemented on IHP SG13G2. Each channel takes four 3-bit
modulator samples per clk_dsp cycle (470 MS/s) and runs a 48-tap decimate-by-4
FIR as distributed arithmetic on SRAM tables, a 47-tap halfband decimate-by-2,
and rounding and saturation to 16 bits at 58.75 MS/s. The tables are folded
onto 256x64 macros by the odd symmetry of the input levels, 16 macros in all,
at the architected latency of 11 clk_dsp cycles. Configuration arrives as
packets on a 32-bit stream from the baseband fabric, and samples leave on a
64-bit stream. The chip's memory BIST controller reaches all 16 macros through
the block's own memory test port (`bist_*`). The channel partition
`dec_channel` is hardened once and placed four times in the top `linnet_dec`.

![linnet_dec](runs/linnet_dec.png)

The top (3,636 x 1,818 um) holds the four channel partitions along the south
edge and the fuse-bank keep-out at the northeast corner, from the routed
layout of run 44, whose sign-off figures and picture equal run 42's (runs
36, 38, 40 and 42 built equal databases).

## Release 1.10

This README is release 1.10, and **release 1.10 is not signed off**: the
top's release run fails on the mutant bar alone, under a `tool:` row. It
rests on run 44: one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 7e2a556 with an empty build folder rebuilt both levels
to GDS, ran the sign-off command at each level (figures in
`runs/signoff.csv`), the command's faults check among them, and every
project check, with no step by hand, and ended with exit status 0 (run 44
record). `signoff run --release` ran at both levels with its own output
folder, and `make DESIGN=dec_channel handoff HANDOFF_RUN=44` built the
hand-off views. The RTL, constraints and flow scripts that build the
layouts are those of 7e2a556, unchanged since 8f83b9a. Run 42's final databases equal
those of runs 36, 38 and 40 byte for byte, so the layouts of releases 1.6
to 1.9 are the same. Run 44 ran on a new machine without run 42's
databases, so its final databases were not compared with them. Its
recorded sign-off figures, both layout pictures and every project check's
figures equal run 42's. The causes recorded for run 36 hold for releases
1.6 to 1.10.

| Level | Sign-off run (`--record`) | `signoff run --release` |
|---|---|---|
| `dec_channel` | **SIGNOFF PASS**, 29 checks (run 44) | **SIGNOFF PASS**, 30 checks (run 44) |
| `linnet_dec` | SIGNOFF OPEN, 30 checks pass, open: mutants (`tool:` row) (run 44) | SIGNOFF FAIL, 31 checks pass, failed: mutants (run 44) |

The partition is signed off by the sign-off command. The top passes every
check of the command that applies but the mutant bar, among them setup
and hold, electrical, clocks, crossings, macros, levels, LVS, DRC and the
faults check (39 of 39 entries). Frozen, rebuilt and, outside the release
run, record have nothing to judge. Every project check passed on run 44
(on its layouts, or on its RTL and netlists where a check reads those):
xprop, scan shift through every chain, flat timing in both modes and
corners, TopMetal2 spacing (TM2.bR does not apply, because none of the
top's 60 TopMetal2 shapes is wider than 5 um), the strict antenna reading
at both levels, the shared IR drop, the clock trees, the floorplan check
at both levels (at the partition both utilization readings), the top's
macro count, the internal checks and the table port proof. The top's
mutant bar is the one open item of the sign-off runs, and it stands in
`signoff/pending`. The items that the project lists beside it, with their
figures and causes, are under Status below.

Release 1.10 differs from release 1.9 (run 42, commit 8f83b9a) in its
checks and documents, not in its RTL, constraints or flow. Every guard of
the floorplan check now fails on a bad input of its own (an empty
`SCAN_CHAINS` setting meets the guard against a missing one), and
*Linnet-DEC interface* states the rated clock pair, the edges of refused
table commands, which CTRL value a register read returns and which
channels a table load goes to when MUTE changes at the accepting edge, and
that a table word cut by rst_fab_n alone is not reported. Run 44's
sign-off runs carry the open-items rows of 7e2a556, which name run 43 as
the last run of the mutant bar. In run 44 the proofs of survivors 21 and
23 left empty logs, where every mutant run from run 36 to run 43 (runs 36
to 38 and 40 to 43) found them not equivalent (run 44 record).

Release 1.9 differed from release 1.8 (run 40, commit 63bbcb4) in its
flow, checks and records, not in its layouts. A layout still flagged
after the last antenna round now stops the flow before fill and GDS (run
41 record). The floorplan check tests each wire segment against the
keep-out, since a wire crossing it with both ends outside had passed, and
every rule of the check and most of its guards fail on bad inputs of their
own (run 40 record and below). The open-items list names the strict
antenna reading as the project's check that stands in for what the
command's antenna check does not see. Run 42's sign-off runs carried the
open-items rows of 8f83b9a, which name run 41 as the last retry of the
mutant bar.

Since release 1.5 (run 24, commit 3ffd6eb) the build changed in these
ways, each recorded with the runs that found it: the readback select of
the table port registered decoded (run 31), the partition outline from
the routed growth of the current netlist, one row shorter (runs 29 to 34),
the port clock step judging clock wires on Metal3 and Metal4 (run 34,
where the top's clk_dsp port skew fell from run 31's 0.567 ns to 0.384 ns;
0.062 ns in run 36), the top's `scan_mode` net repaired in the routed ECO
rounds (run 33), and the partition's strict antenna rounds (runs 35 and
36). Runs 31 and 34 were clean runs that are not releases: run 31's top
failed the clocks check, and run 34's partition failed the strict antenna
reading on one gate at 200.7 (runs 32 to 35 record).

## Targets and results

The table gives each target of the specification against its measured figure,
with the run and commit that gave it. Runs are recorded in `runs/`, and the
sign-off command's recorded figures in `runs/signoff.csv`. Run 44 built both
levels from commit 7e2a556 with the recorded figures and layout pictures of
run 42, whose final databases equal byte for byte those that runs 36, 38
and 40 built from 2ca5020, 8955365 and 63bbcb4. Flat timing reads the kit's cell Liberty
(revision 0.1.4), and sign-off reads the flow platform's copy (0.1.3). On
the platform's copy a diagnostic re-run of the flat session gives the top's
sign-off setup, so the setup gap is the revision alone. Its worst hold path
is not a path that either level's sign-off reports (run 36 record).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup | 117.5 MHz (8.51 ns), slow corner, 5% OCV, extracted | partition +0.240 ns (`rst_n` to the datapath clock gate), top +0.225 ns (`u_dsp_ctrl.dec_phase` to FIFO 2's word registers), flat +0.054 ns on the kit's Liberty | run 44, 7e2a556 |
| clk_fab setup | 100 MHz | top +0.408 ns (`fab_out_ready` to `fab_out_data[0]`) | run 44, 7e2a556 |
| Hold, slow and fast corners | no negative slack | partition +0.044 ns, top +0.125 ns, flat +0.012 ns (fast, inside partition 3, kit's Liberty) | run 44, 7e2a556 |
| Port registers against the clock's mean arrival | 0.5 ns with macros (sign-off clocks check) | partition 0.197 ns; top clk_dsp 0.062 ns, clk_fab 0.104 ns (slow) | run 44, 7e2a556 |
| Latency, modulator port register to FIFO write | 11 clk_dsp cycles on every channel | 11 | bench run `workload`, run 44, 7e2a556 |
| Throughput | 2,000 channel samples per 1,000 clk_dsp cycles | 2,001 | bench run `workload`, run 44, 7e2a556 |
| Table macros | no 512x64, at most 20 | 16 x RM_IHPSG13_1P_256x64_c2_bm_bist (4 per partition) | run 44, 7e2a556 (`make check-macros` on the top's and the partition's netlists, limit 20, and the sign-off macros check) |
| Memory test access | every macro reachable by the chip's BIST controller | 16 macros; the march and the single-word fault of bench run `memory` pass | bench runs `memory`, `enable`, `reset_dsp`, `reset_fab`, run 44, 7e2a556 |
| Partition cells | about 16,000 (32,000 planned in the sign-off limits, which the command holds to at most 48,000) | 16,336 synthesized, 18,922 placed in the routed layout | run 44, 7e2a556 |
| Top cells of its own | about 9,000 (18,000 planned in the sign-off limits, which the command holds to at most 27,000) | 8,217 synthesized, 13,116 placed in the routed layout | run 44, 7e2a556 |
| Cells over both levels | about 73,000 placed (the plan's estimate, 4 x 16,000 + 9,000) | 69,698 logic cells as the sign-off command counts them (all_levels_cells, synthesized cells without buffers and ties); 88,804 placed (4 x 18,922 + 13,116), 22% over the estimate with the buffers, hold cells and diodes of layout | run 44, 7e2a556 |
| Partition die area | at most 1,135,000 um2 | 1,098,695 um2 (870.24 x 1,262.52 um) | run 44, 7e2a556 |
| Top die area | at most 6,611,000 um2 | 6,610,902 um2 (3,636 x 1,818.18 um) | run 44, 7e2a556 |
| Partition utilization | 52% within 1 point, over the rows and over the core less the macros and their halos | 52.9% over the rows and 51.2% over the core less the macros and halos routed; 47.9% and 46.3% placed | run 44, 7e2a556, `make check-floorplan` |
| Channels between partitions | at most 30 um | 24.96 um | run 44, 7e2a556 (the top's floorplan check) |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | partition 0.180% (VSS), top 0.146% (VDD), 0.319% together (VSS) | run 44, 7e2a556 |
| DRC and LVS | clean, no waiver | clean at both levels; the kit's extra rules ran in the partition's recorded sign-off run only, not at the top nor in the release runs | run 44, 7e2a556 |
| Antennas | the kit's rules, no waiver | sign-off antenna check passes at both levels, and the strict reading of `checks/antenna.py` finds 0 items at both levels (the partition after one diode round) | run 44, 7e2a556 |
| Mutants | 85% at each level | partition 90% (27 of 30), top 76.7% (23 of 30, open) | run 44, 7e2a556 |

## Use

The project needs the installed `signoff` command (version 1.6d), the
OpenROAD flow scripts at `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog and KLayout. Only SIGNOFF PASS from `signoff` counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, the internal checks on the RTL, the
table port's equivalence proof, the sign-off command's function checks at
both levels (lock, bench, coverage and mutants, and at the top the fault
patches), the partition from a clean folder through global placement with
the flow's checks, and the early sign-off runs of both levels. The lock
check reports not applicable in a checkout that has no locked limits beside
it, as in CI, and judges the copies in `signoff/` where they are. `.ci/run`
then shows each rule of the partition's floorplan check failing on a bad
input built from the legalized placement that CI made
(`tests/cases/floorplan_bad*.tcl`, each naming the lines that the check
must print). The check's guards fail on bad inputs of their own as well:
in the partition those against a missing row, port pin, table macro,
supply pin, chain port, placed database beside a routed layout,
`ROW_HALO` setting or `SCAN_CHAINS` setting (an empty setting meets the
same guard as a missing one, since a case can empty a setting but not
remove it), a core with no area outside the macros and their halos, and a
design without floorplan rules, and at the top those against a missing
partition, modulator pins or `KEEP_OUT` setting. A missing database stops
the check with OpenROAD's own error, also shown on a bad input. The top's
cases need a placed top and run with
`make floorplan-cases` after the flow. The table port's proof meets its
bad input as an entry of the faults check. The flow is run per level or whole:

    make DESIGN=dec_channel place views
    make DESIGN=dec_channel final   # route, ECO rounds, fill and GDS
    make hierarchy        # both levels from clean folders to GDS
    make signoff          # hierarchy, then signoff at both levels and the project checks
    make signoff SIGNOFF_ARGS=--record   # the same, recording the figures in runs/signoff.csv
    make DESIGN=dec_channel handoff # views for chip integration, after make signoff
    make DESIGN=linnet_dec density-report   # the kit's density rules on the unfilled layout
    make cases            # regenerates tests/cases from the reference model

The routed database goes through `ECO_ROUNDS` rounds (3 by default) of
extraction at the sign-off corners, slew, setup and hold repair, the move of
any register left on a clock branch net onto a leaf buffer, and a full
reroute. Each round writes its figures to `eco_N.rpt`, a round whose input is
clean copies it, and the best result goes on to fill and GDS. At both
levels the best result first goes through up to two antenna rounds (`make
DESIGN=linnet_dec antenna-eco`, likewise for `dec_channel`): the level's own
routed layout, with the partitions' cells left empty at the top, is read by
`checks/antenna.py`, a diode goes
beside each flagged cell and every net is routed again, with the reading
in `antenna_check_N.rpt` and the diodes in `antenna_eco_N.rpt`. A layout
still flagged after the last round makes `antenna-eco` exit with an error,
so fill and GDS do not follow. The top's
tree also gets a step after it is built that feeds a branch from a higher
level where port registers arrive more than 0.25 ns after their clock's mean
(`flow/port_clock.tcl`), judging arrivals with clock wires estimated on
Metal3 and Metal4, where the router lays the top's clock; it cannot move an
early register later. The top's ECO rounds free `scan_mode` from its case
analysis for electrical repair alone (`ECO_FREE_CASE_PORTS`), since
repair_design passes over a net that case analysis holds constant.

The project's own checks (`checks/`, run by `make project-checks`) cover what
the sign-off command does not measure: a four-state reset simulation in
Icarus, a scan shift simulation through every chain (with two capture edges
ahead of it and the interface's rule for `scan_en` asserted), flat timing
across the hierarchy, TopMetal2 spacing (TM2.bR), antenna ratios of both
layouts under a strict reading of the kit's deck (a diode counts only where
the net of a metal step reaches it), the static IR drop shared between the
levels, clock tree skew (with the clock slew reported), the floorplan of
both levels with the partition's utilization on its routed layout, the
top's macro count, and internal checks bound into the testbench at points that no port
shows (`checks/internal_checks.sv`: the guard cycles around A_BIST_EN at every
macro, the datapath clock gate, reset values, no read of a macro in the cycle
it is written, the decoded readback select, two rules of the partition's
ports that the top reads only in part (`tbl_rdata` held between reads,
no `sat_event` for a muted sample), and the rule for `scan_en` at the
top's pins), and a proof with sby (`checks/table_port_equiv.sh`) that
the table port gives the same outputs in every cycle after a reset as its
form before the readback select was registered decoded. The sign-off
command's faults check plants each patch of `tests/cases/faults` in a copy
and requires the bench run, internal check or table port proof named for
it to fail (`[[fault]]` entries of `signoff/linnet_dec.toml`). The sign-off
command's bench refuses any check inside the design, so these run beside it;
they stand in for the top's mutant bar, which stays open in `signoff/pending`
under a `tool:` row.

Build outputs go to `build/`, which is best made a link to a folder under
`/var/cache`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, file lists `dec_channel.f` and `linnet_dec.f` |
| `model/` | Bit-exact reference model, table and packet builders, halfband generator |
| `tb/`, `tests/cases/` | Top-level testbench, its case generator, the generated cases and fault patches |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Flow over ORFS: memory set-up, floorplan, pins, grid, scan, ECO, hand-off, checks |
| `checks/` | The project's own checks |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, design descriptions, pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Status

The RTL freeze is at commit b95d125. It follows the freeze of b182afd (the
memory test access) by three fixes in the top's RTL (commits 650f956 and
b95d125), each shown by a fault patch that the bench catches: the dsp
reset synchronizer's five output copies take one common second stage, a
CTRL write accepted as a memory test ends sends the mute bits that CTRL
stores, and cfg_parser keeps the table load mask of the
packet's header when a memory test starts inside the packet. Later RTL
changes need a reason from a report, a review or a failing test. One such
change followed, in the partition's table port (commits 7f65c36 and
12a3f0e), for run 26's setup miss on the readback path: the readback select
is registered decoded one edge after the first select stage, and the fields
are combined by macro and then by band. The readback latency is unchanged;
a proof with sby shows the port's outputs equal to those of its earlier
form in every cycle after a reset (`checks/table_port_equiv.sh`).

Release 1.10 rests on run 44, one `make signoff` of commit 7e2a556 from a
clean checkout, which gave the recorded figures and layout pictures of run
42 (release 1.9, commit 8f83b9a). Run 42 repeated the final databases of
run 36 (release 1.6, commit 2ca5020), run 38 (release 1.7, commit 8955365)
and run 40 (release 1.8, commit 63bbcb4) byte for byte. Their partition went through one strict antenna round (one
diode on `bist_wen`, as on run 34's layout in run 35), and its top through
the port clock step's one move and the first of three ECO rounds, which
the flow kept as the best, and so did run 44's. `make DESIGN=dec_channel
handoff HANDOFF_RUN=44` built every hand-off view from run 44's layouts
and sign-off runs. Release
1.5 rested on run 24 (commit 3ffd6eb), whose partition fails the present
floorplan check (run 24 and 25 records).

Runs 20 to 23 rebuilt the top on run 19's partition and found the causes
that the top flow now acts on. Run 25 tried the partition outline again.
Runs 26 to 31 met both utilization readings twice (runs 26 and 29, each
with a sign-off miss elsewhere), found the readback path's two span
crossings and fixed them in the RTL, and ended in run 31's signed-off
partition. Runs 32 to 35 found the port clock step's clock wire estimate
and the top's `scan_mode` slew at their causes, and run 36 is the clean
build of all of it. Run 37 added the fault patches' check and the density
report, run 38 repeated run 36 with every project check, run 39 ran
the fault patches through the sign-off command, run 40 repeated run 38
with the faults check inside `make signoff`, run 41 tried the antenna
stop and the mutant bar on run 40's build, run 42 repeated run 40 with
the antenna stop, run 43 tried the mutant bar again on run 42's
build, and run 44 repeated run 42 on a new machine. Each run is recorded in `runs/`.

- Run 20 (commit 4d80b7a): *Linnet-DEC interface* now states the tester's
  rule for `scan_en` (section 2.1), the top's flow mode times that rule, and
  the scan shift check and the internal checks assert it. The flow's mode
  and func then read the same setup. The project's strict antenna check
  found three gates of the top over the kit's ratio of 200 (200.3 to 202.3).
- Run 21 (commit d1092b4) placed the partitions' scan bypass gates beside
  their reset registers, which raised the partition reset slack of
  `u_chan0` from +0.74 ns to +1.61 ns, but failed the sign-off slew limit on
  the gates' shared input, whose inv_1 driver no repair sizes because the
  net is constant in every timed mode. It was taken back (191102e).
- Run 22 (flow of commit 812251a) sized those drivers to 8 and passed
  electrical, but the port skew of clk_dsp came out at 0.505 ns against
  0.5 ns: the memory test port registers on the south edge hang below a
  1.3 mm drop from the tree's branches in the north strip, and came 0.35
  to 0.50 ns after the mean in every run.
- Run 23 (commit 2dbb610) adds two stages to the top flow. After the tree,
  a branch whose port registers arrive more than 0.25 ns after the mean is
  fed from a higher level of the tree (port skew 0.242 ns, now on an early
  register). Before fill, the top's own routed layout is read with the
  strict antenna reading and a diode goes beside each flagged cell, with
  every net routed again, for up to two rounds; on run 20's layout this
  cleared all three gates, and run 23 needed none. The partition resets
  read +1.73 ns and more.
- Run 25 sized the partition's core on the architecture's definition of
  utilization (seven rows shorter than run 19's). It stopped at global
  routing in four attempts, each on a clock net that the global router took
  over the macros or a track short at the mouth of the west side column,
  and was taken back (commit 1cb5764). A fifth attempt, three rows shorter,
  met both readings of the floorplan check but failed the sign-off slew
  limit on four macro data pins.

The RTL of this commit is the freeze with the table port change above,
and its constraints and the flow scripts that build the layouts are those
that built run 36.

Faults found in the RTL against *Linnet-DEC interface* are fixed and
shown by fault patches (run 18 record). A check of the datapath
arithmetic found the RTL and the model exact in every class of input that
it tried, and corrected the
specification (commit b02a762). A check of the integration notes and the
constraints against the built layouts found stale figures and statements,
which commit 5a8e035 corrected in the notes: the partition origins, the
clock latency and IR tables, the scan chain lengths, the top's power and
IR figures (which include the four partitions as blocks that draw the
partition's power), the SPEF corners (capacitance scaled, resistance
nominal), the constraints that the views are written from, the units of
the resolved constraint files (fF without a `set_units` line), the hold
budgets (0 ns), the interleave of `bist_fail[15:8]` with `mod3_data[7:0]`,
and the utilization definition.
The same check raised the route of the partition resets, the supply feed
of the top's straps, which stays open below, and the scan capture rule
that the integration notes now state.

The open items are these. Run 42's layouts equal run 36's, and run 44
gave run 42's figures, so a figure given below for run 36 or run 38
holds for release 1.10. Figures that run 44 did not measure (densities,
the flat timing re-run on the platform's Liberty) are those of runs 36
and 38, carried over on that match and not on a comparison of databases.

- Top mutants (`tool:`): 23 of 30 caught, 85% required, the same seven
  survivors since run 12, tried again with sign-off 1.6d before runs 16
  and 17, on commit dae6a74, in runs 18 to 24, 31, 34, 36 to 38 and 40
  to 44. No bench run sees them at the ports (lost resets, the datapath
  clock gate held open, a read enable high during a write). No proof
  showed them equivalent. In the sign-off and release runs of runs 36,
  38, 40, 42 and 44 and in runs 37, 41 and 43, each proof stopped after
  the 8-frame bound, found the networks not equivalent (21 and 23 in
  every run to run 43, 22 in five) or left an empty log (all but 4 in
  run 44's sign-off run, all seven in its release run), and the endings
  vary between runs on the same inputs. In every one of these runs the command's
  set-aside analysis found a change beyond the classes that it sets aside
  for 19, 21, 22, 23 and 29, and did not finish for 4 and 28 (records of
  runs 36 to 38 and 40 to 44). The proof's CPU limit of 20 s is the same
  at both levels, and the top's `patience` does not raise it. The
  command's bench refuses checks inside the design. `make
  check-internal-rtl` stands in, and the sign-off command's faults check
  showed in runs 39, 40, 42 and 44 that a module-wide form of each of the
  seven faults, planted as a patch, fails an internal check
  (`reset_value`, `clock_gate_closed` or `read_during_write`). The top's
  release run fails on this item alone.
- Supply feed: the top's IR figures hold only if the chip feeds each
  TopMetal2 strap along its length. Fed at the ends alone, a hand estimate
  gives about 1% more drop on the straps over the partitions (integration
  notes, section 8).
- Density and fill: neither level carries fill, and the sign-off runs do
  not read the kit's density rules. The kit's KLayout fill scripts fill
  only inside a seal ring, and the flow's own metal fill stage is not
  enabled, so fill is left to the chip. `make
  density-report` gives each level's densities as built. On run 38's
  top, partitions included, Activ reads 27.5% (minimum 35%), Metal1 to
  Metal5 23.7% to 9.4% (minimum 35%), TopMetal1 5.6% and TopMetal2 16.4%
  (minimum 25%), with no maximum exceeded; the partition's figures are in
  the integration notes, section 10.1 (runs 37 and 38 records).
- Partition scan enable: the partition's flow constraints time `scan_en` in
  one clk_dsp period, stricter than the rule that the top now times. The
  signed-off partition was not rebuilt for it.
- Liberty revision: the flow, the partition's views and the sign-off command
  time with the flow platform's copy of the cell Liberty (revision 0.1.3);
  the kit at `$PDK_ROOT` carries revision 0.1.4, which the project's flat
  timing check reads. On run 36 the flat check passes with setup +0.054 ns
  (`u_dsp_ctrl.dec_phase` to FIFO 2's word registers) and hold +0.012 ns
  (fast, inside partition 3). A diagnostic re-run of the flat session on
  run 36's layouts with the platform's copy reads +0.225 ns, the top's
  sign-off setup to the picosecond, so the setup gap is the revision alone.
  Its hold of +0.053 ns is on a path that neither level's sign-off reports
  (run 36 record). Neither level was built or signed off on the newer
  revision, and its 12 ps of flat hold is the thinnest timing margin of any check.
- Antenna reading: the sign-off command's antenna check reads the kit's
  deck, which passes a gate that a long wire reaches before its driver is
  joined, and the command's guide says that it does not see those gates.
  The project's strict reading (`checks/antenna.py`) stands in, under a
  `tool:` row of the project's own in `signoff/pending`, which the command
  does not judge.
- Antenna rounds: the top flow's diode rounds cleared all three gates of
  run 20's routed top at the second reading, and the partition's rounds
  cleared its one gate (`bist_wen`, ratio 200.7) at the second reading in
  runs 35, 36, 38, 40, 42 and 44. A layout still flagged after the last round now
  makes `antenna-eco` exit with an error before fill and GDS. This stop and
  the diode round's refusal of a report that it cannot serve were seen once
  on run 40's build (run 41). No run has reached the stop after two rounds
  or through `make signoff`, where it follows from make ending a recipe at
  its first failing line. The round's stop on routing violations, and the
  target's stops on a missing `GDS_ALLOW_EMPTY`, on no layout from KLayout
  and on a reading without its summary line, have never been seen to fail.
- ECO rounds: each round routes every net again, and on run 36's top round
  2 lost 0.24 ns of setup in that reroute (+0.225 to -0.019 ns), on the
  FIFO write pointer's decode into FIFO 2 through eight buf_1 and buf_2
  fanout buffers (run 36 record); the flow keeps the best round, so the
  layout is round 1's, but the later rounds did not help.
- Port clock step: it judges arrivals with clock wires estimated on Metal3
  and Metal4 and counts the 33 port registers of clk_dsp that sign-off
  counts (commit 2166ebc). On run 36 it read 0.081 ns after its one move,
  and sign-off read 0.062 ns; on run 34 it read 0.183 ns against
  sign-off's 0.384 ns (`bist_fail[4]`, early). The step cannot make a
  register later, and its guard that keeps clock buffers that drive a port
  has never been seen to act.
- Partition utilization: run 36 passes the floorplan check with 52.9% over
  the rows and 51.2% over the core less the macros and halos, 0.1 and 0.2
  point inside the window of 51% to 53%, from an outline rule that takes the
  growth of runs 29 and 31 (1.147). The window for both readings is about
  2,000 um2 of routed cell area wide, so a layout 0.2% larger would reach
  the upper edge over the rows.

On run 44 the project's checks of commit 7e2a556 gave: no
unknown control output after reset on the RTL and the synthesized netlists
(653 samples); every scan chain shifting (2,958 flip-flops in the
partition's two, 13,390 in the top's ten); no TopMetal2 shape wider than
5 um (TM2.bR does not apply); no antenna item at either level under the
strict reading; 0.319% of static drop on VSS over both levels; clock
skew of at most 0.768 ns in the partition and 2.313 ns at the top (the
top's registers against the partition pins); the partition's utilization at 52.9% over its rows and
51.2% over the core less the macros and halos; the top's floorplan
(channels of 24.96 um, the keep-out, the partition order and the chains);
16 macros against the limit of 20; the internal checks passing in all
twelve runs; the table port proof; and
flat timing passing in both modes and corners (setup +0.054 ns, hold
+0.012 ns). The sign-off command's faults check passed 39 of 39 entries
in the same run.
