# ----------------------------------------------------------------
# linnet_dec.toml  Sign-off of the top level
# ----------------------------------------------------------------
include = "signoff/linnet_dec.limits.toml"
design  = "designs/linnet_dec.json"

# The top's tools run at four times the command's time-outs, for its size.
# The mutant proofs keep their CPU limit of 20 s all the same.
patience = 4

[vars]
layout    = "build/linnet_dec"
partition = "build/dec_channel"

[files]
synth = "$layout/synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/linnet_dec_func.sdc", "constraints/linnet_dec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/linnet_dec_shift.sdc", "constraints/linnet_dec.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dec_channel"
lef  = "$partition/dec_channel.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/dec_channel_slow.lib", typical = "$partition/dec_channel_typ.lib", fast = "$partition/dec_channel_fast.lib" }

# ----------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------
# Scan mode passes the reset pins straight through the bypass muxes, so
# the reset entries hold in func alone. Shift needs no entry of its own,
# since scan_en holds every stitched scan flip-flop on its scan input and
# the crossing search skips that mode.
[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into the data input of the first stage of its own rst_sync, which has no reset pins: two flip-flops for rst_fab_n, and for rst_dsp_n a common second stage that feeds the five output copies"

[[crossing]]
scheme = "reset"
from   = ["u_rst_ctrl.u_fab_rst_sync.g_copy*", "u_rst_ctrl.dsp_xrst_q*"]
modes  = ["func"]
reason = "fab_rst_n into clk_dsp and dsp_xrst_n into clk_fab, each through one shared two-flip-flop cdc_sync, so all FIFOs and the handshake leave reset on one edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_ctrl.wr_gray_q*", "u_fifo_ctrl.rd_gray_q*", "u_fifo_ctrl.rd_bin_q[4]", "u_fifo_ctrl.wr_bin_q[4]"]
reason = "Gray-coded pointers shared by the four sample FIFOs, changing one bit a write or read, each into a two-flip-flop cdc_sync (synthesis merges a pointer's top Gray bit with the equal binary bit, which then crosses in its place)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_ctrl.test_mode"]
reason = "memory test mode, one register of clk_dsp, into a two-flip-flop cdc_sync in clk_fab, which mutes the channels and sets STATUS bit 7 on its rise"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_q*", "u_cfg_cdc.ack_q*"]
reason = "request and acknowledge toggles of the command handshake, each into a two-flip-flop cdc_sync"

[[crossing]]
scheme = "qualified"
from   = ["g_fifo*.u_fifo.word_q*"]
reason = "FIFO words, written at the edge that advances the Gray write pointer and read only once that pointer has passed both synchronizer stages, through a mux whose select and capture enable follow it"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.op_*", "u_cfg_cdc.cmd_resp*", "u_cfg_cdc.cmd_refused"]
reason = "handshake payloads, held from the request toggle until the next command and from the acknowledge toggle until the next finish, and taken only on the synchronized toggle"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the top's two chains and the partitions' eight after synthesis"

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------
# The patches of tests/cases/faults, each planted in a copy. A bench run
# named for a patch must fail; a patch for the internal checks must make
# checks/internal.sh fail with the named check. Each command sets its own
# check folder inside the copy, since make exports CHECK_DIR as an absolute
# path that every copy would otherwise share.

[[fault]]
patch   = "tests/cases/faults/bist_data_bit.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/bist_flag_order.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/bist_gated_port.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/flag_late.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/guard_first_command.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/refuse_none.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/test_mute_kept.patch"
fails   = "bench:run/test=enable"

[[fault]]
patch   = "tests/cases/faults/flags_kept_in_reset.patch"
fails   = "bench:run/test=reset_dsp"

[[fault]]
patch   = "tests/cases/faults/flags_fab_reset.patch"
fails   = "bench:run/test=reset_fab"

[[fault]]
patch   = "tests/cases/faults/ctrl_written_mute.patch"
fails   = "bench:run/test=enable"

[[fault]]
patch   = "tests/cases/faults/reset_copies_first_stage.patch"
fails   = "bench:run/test=reset_dsp"

[[fault]]
patch   = "tests/cases/faults/bist_both_read.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/clear_needs_en.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/clear_after_read.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/load_mask_per_word.patch"
fails   = "bench:run/test=memory"

[[fault]]
patch   = "tests/cases/faults/internal_bist_en_tied.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check bist_select_outside failed"

[[fault]]
patch   = "tests/cases/faults/internal_bist_select_steady.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check bist_select_outside failed"

[[fault]]
name    = "internal_bist_select_ungated_memory"
patch   = "tests/cases/faults/internal_bist_select_ungated.patch"
fails   = "bench:run/test=memory"

[[fault]]
name    = "internal_bist_select_ungated_bist_select_outside"
patch   = "tests/cases/faults/internal_bist_select_ungated.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check bist_select_outside failed"

[[fault]]
patch   = "tests/cases/faults/internal_guard_lookahead.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check bist_en_guard failed"

[[fault]]
name    = "internal_select_in_test_bist_en_guard"
patch   = "tests/cases/faults/internal_select_in_test.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check bist_en_guard failed"

[[fault]]
name    = "internal_select_in_test_test_mode_select"
patch   = "tests/cases/faults/internal_select_in_test.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check test_mode_select failed"

[[fault]]
patch   = "tests/cases/faults/internal_read_during_write.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check read_during_write failed"

[[fault]]
patch   = "tests/cases/faults/internal_select_disabled.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check idle_deselect failed"

[[fault]]
patch   = "tests/cases/faults/internal_gate_always_open.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check clock_gate_closed failed"

[[fault]]
patch   = "tests/cases/faults/internal_gate_closed_in_reset.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check clock_gate_open failed"

[[fault]]
patch   = "tests/cases/faults/internal_capture_reset_lost.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check reset_value failed"

[[fault]]
patch   = "tests/cases/faults/internal_centre_reset_lost.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check reset_value failed"

[[fault]]
patch   = "tests/cases/faults/internal_readback_pick_late.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check readback_pick failed"

[[fault]]
patch   = "tests/cases/faults/internal_readback_not_held.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check readback_hold failed"

[[fault]]
patch   = "tests/cases/faults/internal_sat_event_muted.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check sat_event_muted failed"

[[fault]]
patch   = "tests/cases/faults/internal_history_reset_lost.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check reset_value failed"

[[fault]]
name    = "internal_select_reset_value_idle_deselect"
patch   = "tests/cases/faults/internal_select_reset_value.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check idle_deselect failed"

[[fault]]
name    = "internal_select_reset_value_reset_value"
patch   = "tests/cases/faults/internal_select_reset_value.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check reset_value failed"

[[fault]]
patch   = "tests/cases/faults/internal_read_data_reset_lost.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check reset_value failed"

[[fault]]
patch   = "tests/cases/faults/internal_product_sum_reset_lost.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check reset_value failed"

[[fault]]
patch   = "tests/cases/faults/internal_gate_test_pin_high.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check clock_gate_closed failed"

[[fault]]
patch   = "tests/cases/faults/internal_scan_en_at_speed.patch"
command = "CHECK_DIR=build/checks checks/internal.sh"
says    = "check scan_en_settle failed"

# The bad input of the table port proof: the decoded readback select one
# edge late, which the proof must refuse.
[[fault]]
name    = "internal_readback_pick_late_proof"
patch   = "tests/cases/faults/internal_readback_pick_late.patch"
command = "CHECK_DIR=build/checks checks/table_port_equiv.sh"
says    = "sby FAIL"

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------
# Decks
# ----------------------------------------------------------------
# The kit's extra rules are left out at the top, as a release run leaves
# them out above 10,000 cells. They ran for over an hour without an end on
# the first top layout. The partitions' own runs keep them.
[decks]
extra_rules = false
