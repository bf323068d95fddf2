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

The design is not signed off. The open items are listed in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp | 117.5 MHz (8.51 ns), slow corner, 5% OCV | partition +0.23 ns, top -0.17 ns at placement | runs 02, 03 |
| clk_fab | 100 MHz | met at top placement in functional mode, except one path at -0.002 ns | run 03 |
| Latency, modulator port register to FIFO write | 11 clk_dsp cycles on every channel | 11 | bench run `workload` |
| Throughput | 2,000 channel samples per 1,000 clk_dsp cycles | 2,001 | bench run `workload` |
| Table macros | no 512x64, at most 20 | 16 x RM_IHPSG13_1P_256x64_c2_bm_bist | `make check-macros` |
| Partition cells | about 16,000, at most 32,000 | 16,497 synthesized | run 01 |
| Top cells of its own | about 9,000, at most 18,000 | 9,009 synthesized | run 01 |
| Partition utilization | 52% (cells over core less macros and halos) | 44.2% placed, before the clock tree | run 02 |
| Channels between partitions | at most 30 um | 25 um | run 03 |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | not measured yet | |
| Hold, setup at both corners after routing | no negative slack | not routed yet | |

## Layout

No routed layout exists yet.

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
    make cases            # regenerates tests/cases from the reference model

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

RTL freeze has not been declared. The chip's memory BIST controller has no
path to the macros of the hardened partition, which stays open in the design
review.
