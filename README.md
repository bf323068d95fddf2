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
layout of run 18.

## Release 1.2

This README is release 1.2, and **release 1.2 is not signed off**. Its
results come from run 18: one `make signoff` from a clean checkout of commit
b95d125 with an empty build folder, which rebuilt both levels to GDS, ran the
sign-off command at each level (`--record`, figures in `runs/signoff.csv`) and
then the project's checks, followed by `signoff run --release` at both levels.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `dec_channel` | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks |
| `linnet_dec` | SIGNOFF OPEN, 29 checks pass, open: mutants (`tool:` row) | SIGNOFF FAIL, 30 checks pass, failed: mutants |

The partition is signed off. The top passes every check of the sign-off
command but the mutant bar, among them setup and hold, electrical, clocks,
crossings, macros, levels, LVS and DRC. The project's checks pass on both
layouts except the strict antenna check at the top, which finds one net at
a ratio of 200.47 against 200. The open items, with their figures and
causes, are listed under Status below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against its measured figure,
with the run and commit that gave it. Runs are recorded in `runs/`, and the
sign-off command's recorded figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup | 117.5 MHz (8.51 ns), slow corner, 5% OCV, extracted | partition +0.133 ns, top +0.324 ns, flat +0.018 ns | run 18, b95d125 |
| clk_fab setup | 100 MHz | met, within the top's worst setup of +0.324 ns | run 18, b95d125 |
| Hold, slow and fast corners | no negative slack | partition +0.055 ns, top +0.110 ns, flat +0.018 ns (fast) | run 18, b95d125 |
| Latency, modulator port register to FIFO write | 11 clk_dsp cycles on every channel | 11 | bench run `workload`, run 18, b95d125 |
| Throughput | 2,000 channel samples per 1,000 clk_dsp cycles | 2,001 | bench run `workload`, run 18, b95d125 |
| Table macros | no 512x64, at most 20 | 16 x RM_IHPSG13_1P_256x64_c2_bm_bist | run 18, b95d125 (`make check-macros`) |
| Memory test access | every macro reachable by the chip's BIST controller | 16 macros, march and fault runs pass | bench runs `memory`, `enable`, `reset_dsp`, `reset_fab`, run 18, b95d125 |
| Partition cells | about 16,000, at most 32,000 | 16,696 synthesized, 19,489 placed | run 18, b95d125 |
| Top cells of its own | about 9,000, at most 18,000 | 8,217 synthesized, 13,142 placed | run 18, b95d125 |
| Cells over both levels | about 73,000 | 71,002 as the sign-off command counts them (all_levels_cells) | run 18, b95d125 |
| Partition die area | at most 1,135,000 um2 | 1,121,722 um2 (870.24 x 1,288.98 um) | run 18, b95d125 |
| Top die area | at most 6,611,000 um2 | 6,610,902 um2 (3,636 x 1,818.18 um) | run 18, b95d125 |
| Partition utilization | 52% within 1 point (cells without fill over the rows) | 52.1% routed, 46.9% placed | run 18, b95d125, `make check-floorplan` |
| Channels between partitions | at most 30 um | 25 um | run 18, b95d125 |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | partition 0.118%, top 0.141%, 0.258% together (VSS) | run 18, b95d125 |
| DRC and LVS | clean, no waiver | clean at both levels (the top without the kit's extra rules) | run 18, b95d125 |
| Antennas | the kit's rules, no waiver | sign-off antenna check passes at both levels; under the strict reading of `checks/antenna.py` 0 items in the partition and one net at the top (ratio 200.47, open) | run 18, b95d125 |
| Mutants | 85% at each level | partition 90% (27 of 30), top 76.7% (23 of 30, open) | run 18, b95d125 |

## Use

The project needs the installed `signoff` command (version 1.6d), the
OpenROAD flow scripts at `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, Yosys with its built-in `read_slang`,
Verilator and Icarus Verilog. Only SIGNOFF PASS from `signoff` counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, the internal checks on the RTL, the
sign-off command's function checks at both levels (bench, coverage and
mutants), the partition from a clean folder through global placement with the
flow's checks, and the early sign-off runs of both levels. `.ci/run` then
shows each rule of the floorplan check failing on its bad input. The flow is
run per level or whole:

    make DESIGN=dec_channel place views
    make DESIGN=dec_channel final   # route, ECO rounds, fill and GDS
    make hierarchy        # both levels from clean folders to GDS
    make signoff          # hierarchy, then signoff at both levels and the project checks
    make signoff SIGNOFF_ARGS=--record   # the same, recording the figures in runs/signoff.csv
    make DESIGN=dec_channel handoff # views for chip integration, after make signoff
    make cases            # regenerates tests/cases from the reference model

The routed database goes through `ECO_ROUNDS` rounds (3 by default) of
extraction at the sign-off corners, slew, setup and hold repair, the move of
any register left on a clock branch net onto a leaf buffer, and a full
reroute. Each round writes its figures to `eco_N.rpt`, a round whose input is
clean copies it, and the best result goes on to fill and GDS.

The project's own checks (`checks/`, run by `make project-checks`) cover what
the sign-off command does not measure: a four-state reset simulation in
Icarus, a scan shift simulation through every chain, flat timing across the
hierarchy, TopMetal2 spacing (TM2.bR), antenna ratios of both layouts under a
strict reading of the kit's deck (a diode counts only where the net of a
metal step reaches it), the static IR drop shared between the levels, clock tree skew and slew, the partition's utilization on its routed
layout, and internal checks bound into the testbench at points that no port
shows (`checks/internal_checks.sv`: the guard cycles around A_BIST_EN at every
macro, the datapath clock gate, reset values, no read of a macro in the cycle
it is written). The sign-off command's bench refuses any check inside the
design, so these run beside it; they stand in for the top's mutant bar, which
stays open in `signoff/pending` under a `tool:` row.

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
memory test access) by three fixes in the top's RTL, each for a fault that a
report or a probe had found and each shown by a fault patch that the bench
catches: the dsp reset synchronizer's five output copies take one common
second stage, a CTRL write accepted as a memory test ends sends the mute
bits that CTRL stores, and cfg_parser keeps the table load mask of the
packet's header when a memory test starts inside the packet. Later RTL
changes need a reason from a report, a review or a failing test.

Run 18 is the closing run, on the RTL of the load mask fix. Two directed
probes of the RTL against the interface found that fault, a CTRL write that
can leave the clk_dsp mute copies clear after a `bist_en` pulse of one edge
(the interface now requires two edges at least, and the RTL is unchanged
for it), and outcomes that the interface had left unstated, which it now
gives (run 18 record). Run 18's layouts were built by the committed scripts
alone, and the flow's final timing agrees with the sign-off command at both
levels. The partition repeats run 17 exactly. `make DESIGN=dec_channel
handoff HANDOFF_RUN=18` built every hand-off view from run 18's layouts and
sign-off runs, and every manifest check passed.
The commits after b95d125 add to bench run `reset_fab` a memory test wholly
inside a reset of rst_fab_n, and to the interface the outcomes that the
probes found unstated. They change no RTL, constraint or flow script.

The open items are these.

- Top mutants (`tool:`): 23 of 30 caught, 85% required, the same seven
  survivors since run 12, tried again with sign-off 1.6d before runs 16 and
  17, on commit dae6a74 and in run 18. They change nothing at the ports
  (lost resets that the settle count hides, the datapath clock gate held
  open, a read enable high during a write). The command's proof that would replace them
  ends at its CPU limit on the full top without a result. That limit is 20 s
  of CPU a proof at both levels, and the top's `patience` does not raise it.
  The command's bench refuses checks inside the design.
  `make check-internal-rtl` stands in and catches each of these faults as a
  patch. The top's release run fails on this item alone.
- Top antenna, strict reading (`antenna_linnet_dec`): in run 18 one net,
  `fab_in_data[30]` from its north pin to its port buffer about 250 um
  away, reads a cumulative ratio of 200.47 against 200 up to TopMetal2 and
  has no diode. The flow's repair, on OpenROAD's own ratios, finds nothing
  to repair, and the sign-off command's antenna check passes. A diode
  beside each input port buffer, or a margin on the repair, with a rebuild
  of the top, is the fix.
- Flow ECO metric: the flow's own mode leaves `scan_en` free, so that
  shift paths get hold repair, and times it at the clk_dsp period. In run
  18 the top's ECO rounds read -0.092 ns on `u_chan0/scan_en` and spent
  their setup repair on it, although neither sign-off mode times that path
  at speed and the sign-off setup slack is +0.324 ns. The flow's mode
  should time `scan_en` at the shift period.
- Liberty revision: the flow, the partition's views and the sign-off command
  time with the flow platform's copy of the cell Liberty (revision 0.1.3);
  the kit at `$PDK_ROOT` carries revision 0.1.4, which the project's flat
  timing check reads. On it the design passes with setup +0.018 ns (the
  readback select inside partition 3, `u_table_port.read_field` to
  `tbl_rdata`) and hold +0.018 ns, against +0.133 ns and +0.056 ns on the
  platform's copy (run 16 record; the flat check of runs 17 and 18 reads
  the same +0.018 ns and +0.018 ns). Neither level was built or signed off
  on the newer revision.

On run 18 the project's checks gave: no unknown control output after reset on
the RTL and the synthesized netlist; all ten scan chains shifting (13,342
flip-flops); no TopMetal2 spacing fault; no antenna item in the partition and
one net at the top under the strict reading; 0.258% of static drop on VSS
over both levels; clock skew of at most 0.79 ns in the partition and 2.81 ns
at the top (the top's registers against the partition pins); the partition's
utilization at 52.1%; the internal checks passing in all twelve runs; and
flat timing passing in both modes and corners (setup +0.018 ns, hold +0.018
ns).
