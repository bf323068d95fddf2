======================================
Run 05: project checks on bad inputs
======================================

Each of the project's own checks was run once on a bad input, to show that
it fails, and on the design as far as the design exists. The lines below
are the checks' own summary lines.

The bad inputs and results are listed below.

==================== ================================================ =============================================================
Check                Bad input                                        Result
==================== ================================================ =============================================================
check-macros         tests/cases/macro_bank_bad.v, one 512x64 and     FAIL withdrawn shape RM_IHPSG13_1P_512x64_c2_bm_bist at
                     20 256x64 macros                                 u_bank2/u_macro0; FAIL holds 21 macros, above the limit of 20
check-floorplan      tests/cases/floorplan_bad.tcl moves a pin,       FAIL pin smp_valid on the south edge, planned north; FAIL M1
                     flips M1 and swaps its row                       is MX, planned R0; FAIL M1 is not north of M0
xprop                tests/cases/checks/xprop_no_reset.v              FAIL, 653 unknown of 653 samples from 100 to 3100 ns
scan_shift           tests/cases/checks/scan/scan_chain_broken.v      FAIL, scan_in[0] broken (268 shift cycles)
flat_timing          a sign-off folder without its SPEF               FAIL, missing input .../parasitics/slow_1p08V_125C.spef
tm2_spacing          tests/cases/checks/tm2_pairs.py draws the layout FAIL, 2 TM2.bR violations in tm2_pairs
ir_shared            tests/cases/checks/ir_shared, 3.2% on VDD        FAIL, worst rail VDD 3.200 % of 3 %
clock_tree           tests/cases/checks/clock_tree/tight_clock_slew   FAIL, 1478 clock pins over the slew limit
==================== ================================================ =============================================================

On the design: xprop passes on the RTL and on both synthesized netlists (0
unknown of 653 samples, 175 beats, 3 replies). scan_shift passes on the
stitched partition (two chains of 1,418 flip-flops, 98 s) and on the
stitched top with its partitions (ten chains, 12,786 flip-flops, 6 min 41 s),
before the clock tree. flat_timing, tm2_spacing, ir_shared and clock_tree
need the routed layouts and the sign-off reports, which do not exist yet.

The kit's own TM2.bR rule found nothing on the bad layout of tm2_spacing,
because its separation check with default shielding is hidden by each
line's own wide copy. The project's script checks with shielding off.

The constraints set no ``set_max_transition -clock_path``, so clock_tree
reports skew, insertion delay and clock slew and judges slew only against
such a limit when one is set. Liberty's slew limits are the sign-off
command's electrical check.
