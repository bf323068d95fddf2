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
layout of run 15.

The design is not signed off, and release 1.0 is not made. Run 15 rebuilt both
levels with the memory test port from a clean clone (`make hierarchy`, with
one partition ECO round run by hand, see the run record) and took them through
the sign-off command: the partition ends **SIGNOFF PASS** (29 checks, commit
614e24e, figures recorded in `runs/signoff.csv`), and the top ends SIGNOFF OPEN
(28 checks pass, commit dfc6adf) on three listed items: crossings (the dsp reset
synchronizer's first stage feeds five copies), macros (the top was built on the
partition abstract of an earlier ECO round) and the mutant bar under a `tool:`
row. Every other check of the top passes, among them setup and hold,
electrical, clocks, levels, LVS and DRC. The project's checks pass on both layouts. `signoff run --release` was not
run, since the top has open items. The open items, with their figures and
causes, are listed in `signoff/pending` and below.

## Targets and results

The table gives each target of the specification against its measured figure,
with the run and commit that gave it. Runs are recorded in `runs/`, and the
sign-off command's recorded figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup | 117.5 MHz (8.51 ns), slow corner, 5% OCV, extracted | partition +0.281 ns, top +0.265 ns, flat +0.114 ns | run 15, 614e24e |
| clk_fab setup | 100 MHz | met, within the top's worst setup of +0.265 ns | run 15, 614e24e |
| Hold, slow and fast corners | no negative slack | partition +0.056 ns, top +0.087 ns, flat +0.020 ns (fast) | run 15, 614e24e |
| Latency, modulator port register to FIFO write | 11 clk_dsp cycles on every channel | 11 | bench run `workload`, run 15 |
| Throughput | 2,000 channel samples per 1,000 clk_dsp cycles | 2,001 | bench run `workload`, run 15 |
| Table macros | no 512x64, at most 20 | 16 x RM_IHPSG13_1P_256x64_c2_bm_bist | run 15 (`make check-macros`) |
| Memory test access | every macro reachable by the chip's BIST controller | 16 macros, march and fault runs pass | bench runs `memory`, `enable`, `reset_dsp`, `reset_fab`, run 15 |
| Partition cells | about 16,000, at most 32,000 | 16,696 synthesized, 19,483 placed | run 15 |
| Top cells of its own | about 9,000, at most 18,000 | 8,208 synthesized, 13,230 placed | run 15 |
| Cells over both levels | about 73,000 | 70,994 as the sign-off command counts them (all_levels_cells) | run 15 |
| Partition die area | at most 1,135,000 um2 | 1,121,722 um2 (870.24 x 1,288.98 um) | run 15 |
| Top die area | at most 6,611,000 um2 | 6,610,902 um2 (3,636 x 1,818.18 um) | run 15 |
| Partition utilization | 52% within 1 point (cells without fill over the rows) | 52.1% routed, 46.9% placed | run 15, `make check-floorplan-dec_channel` |
| Channels between partitions | at most 30 um | 25 um | run 15 |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | partition 0.119%, top 0.141%, 0.260% together (VSS) | run 15 |
| DRC and LVS | clean, no waiver | clean at both levels (the top without the kit's extra rules) | run 15 |
| Mutants | 85% at each level | partition 90% (27 of 30), top 76.7% (23 of 30, open) | run 15 |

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
hierarchy, TopMetal2 spacing (TM2.bR), the static IR drop shared between the
levels, clock tree skew and slew, the partition's utilization on its routed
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

The RTL was reopened for the memory test access; its freeze is at commit
b182afd. Later RTL changes need a reason from a report, a review or a failing
test.

Run 15 is the closing run of this work. The partition was signed off on its
own layout; the top's flow reads its timing in the sign-off corners and modes
and agrees with the sign-off command to the picosecond on the layouts compared
in run 14. `make handoff` built every hand-off view from run 15's layouts and
sign-off runs, and each of its checks passed. `make signoff` as one command from
a clean checkout has not been run: run 15's partition needed a fourth ECO round
by hand after the branch-register move was added to the ECO scripts, and the
top's GDS was made from its kept ECO database after the flow's `gds` step
found the partition views newer (the run record gives both).

The open items are these.

- Top crossings: the dsp reset synchronizer's first stage feeds five output
  registers, where the sign-off rule, and the risk of a late-resolving first
  stage, allow one second stage. The fix is an RTL change at the next rebuild.
- Top macros: the top was built on the partition abstract of the partition's
  second ECO round; a rebuild from the committed scripts removes the
  difference.
- Top mutants (`tool:`): 23 of 30 caught. The seven survivors change nothing
  at the ports, and the sign-off command's bench refuses checks inside the
  design. `make check-internal-rtl` stands in and catches each of these faults.
- A CTRL write in the window just after a memory test ends can leave the
  clk_dsp mute copy clear while CTRL reads muted (found by a probe; RTL fix at
  the next rebuild).

On run 15 the project's checks gave: no unknown control output after reset on
the RTL and both synthesized netlists; all ten scan chains shifting (13,337
flip-flops); no TopMetal2 spacing fault; 0.260% of static drop on VSS over both
levels; clock skew of at most 0.80 ns in the partition and 2.53 ns at the top
(the top's registers against the partition pins); the partition's utilization
at 52.1%; the internal checks passing in all twelve runs; and flat timing
passing in both modes and corners (setup +0.114 ns, hold +0.020 ns).
