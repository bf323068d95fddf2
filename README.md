# Linnet-DEC

Linnet-DEC is the four-channel sigma-delta decimation filter of a two-antenna
SiGe receiver, implemented on IHP SG13G2. Each channel takes four 3-bit
modulator samples per clk_dsp cycle (470 MS/s) and runs a 48-tap decimate-by-4
FIR as distributed arithmetic on SRAM tables, a 47-tap halfband decimate-by-2,
and rounding and saturation to 16 bits at 58.75 MS/s. The tables are folded
onto 256x64 macros by the odd symmetry of the input levels, 16 macros in all,
at the architected latency of 11 clk_dsp cycles. Configuration arrives as
packets on a 32-bit stream from the baseband fabric, and samples leave on a
64-bit stream. The channel partition `dec_channel` is hardened once and placed
four times in the top `linnet_dec`.

![linnet_dec](runs/linnet_dec.png)

The top (3,636 x 1,818 um) holds the four channel partitions along the south
edge and the fuse-bank keep-out at the northeast corner, from the routed
layout of run 11.

The design is not signed off. The sign-off command's last full runs end
OPEN for the partition (run 08: electrical and clocks) and for the top (run
11: setup -0.131 ns on two FIFO 3 endpoints, mutants, and levels, which
waits for the partition). The open items are listed in
`signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Runs are recorded in `runs/`, and the
sign-off command's recorded figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup | 117.5 MHz (8.51 ns), slow corner, 5% OCV, extracted | partition +0.125 ns; top -0.131 ns on two FIFO 3 endpoints; flat -0.298 ns on the reset into the partitions | runs 08, 11 |
| clk_fab setup | 100 MHz | met | run 11 |
| Hold, slow and fast corners | no negative slack | partition +0.040 ns; top +0.126 ns; flat +0.014 ns | runs 08, 11 |
| Latency, modulator port register to FIFO write | 11 clk_dsp cycles on every channel | 11 | bench run `workload` |
| Throughput | 2,000 channel samples per 1,000 clk_dsp cycles | 2,001 | bench run `workload` |
| Table macros | no 512x64, at most 20 | 16 x RM_IHPSG13_1P_256x64_c2_bm_bist | `make check-macros` |
| Partition cells | about 16,000, at most 32,000 | 15,505 synthesized, 18,804 placed | run 08 |
| Top cells of its own | about 9,000, at most 18,000 | 9,009 synthesized, 13,230 placed | run 11 |
| Cells over both levels | about 73,000 | 67,860 as the sign-off command counts them (all_levels_cells), 88,446 placed | runs 08, 11 |
| Partition utilization | 52% (cells over core less macros and halos) | 43.0% after global placement | CI floorplan check |
| Channels between partitions | at most 30 um | 25 um | run 03 |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | partition 0.19%, top 0.14%, 0.33% together on VDD | runs 08, 11 |
| DRC and LVS | clean, no waiver | clean at both levels (the top without the kit's extra rules) | runs 08, 11 |

## Use

The project needs the installed `signoff` command (version 1.6d), the
OpenROAD flow scripts at `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, Yosys with its built-in `read_slang`,
Verilator and Icarus Verilog. Only SIGNOFF PASS from `signoff` counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, the sign-off command's function
checks at both levels (bench, coverage, mutants and the top's goals), the
partition from a clean folder through global placement with the flow's
checks, and the early sign-off runs of both levels. The flow stages are run
per level:

    make DESIGN=dec_channel place views
    make DESIGN=linnet_dec place
    make DESIGN=dec_channel final   # route, ECO rounds, fill and GDS
    make hierarchy        # both levels from clean folders to GDS
    make signoff          # hierarchy, then signoff at both levels and the project checks
    make cases            # regenerates tests/cases from the reference model

The routed database goes through `ECO_ROUNDS` rounds (3 by default) of
extraction, slew, setup and hold repair and a full reroute before fill.
Each round writes its slack and electrical misses to `eco_N.rpt` in the
level's build folder, a round whose input is clean copies it, and the
best result (the routing step's own included) goes on to fill and GDS.

The project's own checks (`checks/`, run by `make project-checks`) cover
what the sign-off command does not measure: a four-state reset simulation
in Icarus, a scan shift simulation through every chain, flat timing across
the hierarchy, TopMetal2 spacing (TM2.bR), the static IR drop shared
between the levels, and clock tree skew and insertion delay.

Build outputs go to `build/`, which is best made a link to a folder under
`/var/cache`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, file lists `dec_channel.f` and `linnet_dec.f` |
| `model/` | Bit-exact reference model, table and packet builders, halfband generator |
| `tb/`, `tests/cases/` | Top-level testbench, its case generator and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Flow over ORFS: memory set-up, floorplan, pins, grid, scan, checks |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, design descriptions, pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |

## Status

RTL freeze is declared at commit 10713a4 (pair sums per band in stage 3).
Later RTL changes need a reason from a report, a review or a failing test.

The partition of runs 08, 09 and 11 is the fourth ECO of run 06, whose
repair rounds were run one at a time before the flow carried them as its
ECO stage; the tops of runs 09 and 11 were built by the flow on that
partition's views. `make hierarchy` has since rebuilt the partition from
clean (run 10) and then its top (run 12), and both went through the
sign-off command: the partition stands open on electrical only, and the
top misses setup by 0.106 ns on FIFO 3, with its decks not finished.
`make signoff` has not yet been run from end to end as one command, and
`signoff/pending` follows run 12.

On the layouts of runs 08 and 11 the project's checks gave: no unknown
control output after reset on the RTL and on both synthesized netlists;
all ten scan chains shifting (12,786 flip-flops); no TopMetal2 spacing
fault; 0.33% of static drop on VDD over both levels, against 3%; and
clock skew of at most 1.02 ns in the partition and 2.66 ns at the top (the
top's registers against the partition pins, as the views' latency asks).
The clock tree check judged no slew, since the SDC sets no clock slew
limit; the sign-off command holds clock pins to 150 ps at typical. Flat
timing passes hold (+0.014 ns at fast) and shift, and fails func setup at
slow by 0.298 ns on the reset into the partitions' read registers, which
the top's own run meets through the partition views.

The chip's memory BIST controller has no path to the macros of the hardened
partition, which stays open in the design review. In scan mode a pulse of
rst_dsp_n leaves fab_in_ready high while the clk_dsp side is in reset. Both
are listed in `signoff/pending`.
