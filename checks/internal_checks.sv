// ----------------------------------------------------------------
// internal_checks.sv  Checks bound to the macros and partition
// ----------------------------------------------------------------
`timescale 1ns/1ps

// Every check samples at the falling edge of its clock, where the registers
// that drive the sampled nets are steady, so no check depends on the order in
// which the simulator evaluates a rising edge.

// ----------------------------------------------------------------
// Table macro pins
// ----------------------------------------------------------------
module table_macro_checks (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  logic primed = 1'b0;
  logic bist_en_q;
  logic select_q;
  logic bist_select_q;

  // Pin values as the macro samples them at the next rising edge
  always @(negedge A_CLK) begin
    if (primed) begin
      bist_en_guard: assert (A_BIST_EN == bist_en_q || !(select_q || bist_select_q || A_MEN || A_BIST_MEN))
        else $error("INTERNAL FAIL bist_en_guard: %m: A_BIST_EN %b -> %b with A_MEN %b,%b and A_BIST_MEN %b,%b around the change",
                    bist_en_q, A_BIST_EN, select_q, A_MEN, bist_select_q, A_BIST_MEN);
    end

    test_mode_select: assert (!(A_BIST_EN && A_MEN))
      else $error("INTERNAL FAIL test_mode_select: %m: A_MEN high while A_BIST_EN is high");

    bist_select_outside: assert (!(!A_BIST_EN && A_BIST_MEN))
      else $error("INTERNAL FAIL bist_select_outside: %m: A_BIST_MEN high while A_BIST_EN is low");

    read_during_write: assert (!(A_MEN && A_WEN && A_REN) && !(A_BIST_MEN && A_BIST_WEN && A_BIST_REN))
      else $error("INTERNAL FAIL read_during_write: %m: read in the cycle of a write (A_MEN %b A_WEN %b A_REN %b, A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b)",
                  A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);

    bist_en_q     <= A_BIST_EN;
    select_q      <= A_MEN;
    bist_select_q <= A_BIST_MEN;
    primed        <= 1'b1;
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist table_macro_checks u_table_macro_checks (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);

// ----------------------------------------------------------------
// Datapath clock gate
// ----------------------------------------------------------------
// The gate latches its enable in the low phase, so a rising edge of the
// datapath clock runs exactly when chan_en, a low rst_n or scan_en was held
// at the end of the low phase before it. The enable is modelled as a latch
// too, because in scan mode rst_n follows its pin and can change within the
// low phase.
module clock_gate_checks (
  input logic clk,
  input logic chan_en,
  input logic rst_n,
  input logic scan_en,
  input logic gated_clk
);

  logic       primed = 1'b0;
  logic       open_latch;
  logic       reset_latch;
  logic       open_q;
  logic       reset_q;
  logic [7:0] gated_edges = '0;
  logic [7:0] edges_seen = '0;
  logic       pulsed;

  always_latch begin
    if (!clk) begin
      open_latch  = chan_en || !rst_n || scan_en;
      reset_latch = !rst_n;
    end
  end

  always @(posedge clk) begin
    open_q  <= open_latch;
    reset_q <= reset_latch;
  end

  always @(posedge gated_clk)
    gated_edges <= gated_edges + 8'd1;

  assign pulsed = gated_edges != edges_seen;

  always @(negedge clk) begin
    if (primed) begin
      clock_gate_closed: assert (open_q || !pulsed)
        else $error("INTERNAL FAIL clock_gate_closed: %m: datapath clock ran with chan_en low and rst_n high");
      clock_gate_open: assert (!open_q || pulsed)
        else $error("INTERNAL FAIL clock_gate_open: %m: datapath clock stopped with %0s",
                    reset_q ? "rst_n low" : "chan_en high");
    end

    edges_seen <= gated_edges;
    primed     <= 1'b1;
  end

endmodule

// ----------------------------------------------------------------
// Macro selects of a disabled channel
// ----------------------------------------------------------------
// A_MEN is high only in a cycle after chan_en or a table access to that
// branch was sampled, so a disabled channel's macros stay deselected.
module idle_select_checks (
  input logic       clk,
  input logic       chan_en,
  input logic       tbl_wr,
  input logic       tbl_rd,
  input logic [1:0] tbl_branch,
  input logic [3:0] macro_select
);

  logic       primed = 1'b0;
  logic [3:0] wanted;
  logic [3:0] wanted_q;

  assign wanted = {4{chan_en}} | ((tbl_wr || tbl_rd) ? 4'b0001 << tbl_branch : 4'b0000);

  always @(negedge clk) begin
    if (primed) begin
      idle_deselect: assert ((macro_select & ~wanted_q) == 4'b0000)
        else $error("INTERNAL FAIL idle_deselect: %m: A_MEN %b with chan_en low and no table access to branches %b",
                    macro_select, ~wanted_q);
    end

    wanted_q <= wanted;
    primed   <= 1'b1;
  end

endmodule

// ----------------------------------------------------------------
// Decoded readback select
// ----------------------------------------------------------------
// The table port takes the readback field by a decoded select registered
// one edge after the select registers' first stage, so in every cycle it
// must equal the decode of the select that stage held one edge before: one
// bit, for the macro and field of that select.
module readback_pick_checks (
  input logic            clk,
  input logic [1:0]      branch,
  input logic [1:0]      field,
  input logic [3:0][3:0] pick
);

  logic            primed = 1'b0;
  logic [3:0][3:0] wanted_q;

  always @(negedge clk) begin
    if (primed) begin
      readback_pick: assert (pick == wanted_q)
        else $error("INTERNAL FAIL readback_pick: %m: decoded readback select %h, %h wanted", pick, wanted_q);
    end

    wanted_q <= 16'(1) << {branch, field};
    primed   <= 1'b1;
  end

endmodule

// ----------------------------------------------------------------
// Partition outputs that the top reads only in part
// ----------------------------------------------------------------
// The top takes tbl_rdata only with tbl_rvalid and sat_event only of a
// live channel, so two rules of the partition's ports (Linnet-DEC
// interface, section 2.2) are checked at the partition: tbl_rdata holds its
// value until the next read, so it changes only at the edge that raises
// tbl_rvalid or at an edge in reset, and sat_event is high only where
// chan_mute was low at the edge that set it.
module partition_port_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        chan_mute,
  input logic [15:0] tbl_rdata,
  input logic        tbl_rvalid,
  input logic        sat_event
);

  logic        primed = 1'b0;
  logic [15:0] rdata_q;
  logic        mute_q;
  logic        rst_n_q;

  always @(negedge clk) begin
    if (primed) begin
      readback_hold: assert (tbl_rdata == rdata_q || tbl_rvalid || !rst_n_q)
        else $error("INTERNAL FAIL readback_hold: %m: tbl_rdata %h -> %h with tbl_rvalid low", rdata_q, tbl_rdata);
      sat_event_muted: assert (!(sat_event && mute_q))
        else $error("INTERNAL FAIL sat_event_muted: %m: sat_event high for a sample taken with chan_mute high");
    end

    rdata_q <= tbl_rdata;
    mute_q  <= chan_mute;
    rst_n_q <= rst_n;
    primed  <= 1'b1;
  end

endmodule

// ----------------------------------------------------------------
// Reset values
// ----------------------------------------------------------------
// Every register that the specification resets clears to zero. A register
// with an asynchronous reset is zero whenever rst_n is low, and one with a
// synchronous reset from the first edge after rst_n is sampled low.
module reset_value_checks #(
  parameter bit ASYNC = 1'b0
) (
  input logic          clk,
  input logic          rst_n,
  input logic [4095:0] value
);

  logic reset_q = 1'b0;

  always @(negedge clk) begin
    reset_value: assert (rst_n || !(ASYNC || reset_q) || value == '0)
      else $error("INTERNAL FAIL reset_value: %m: %0s registers not zero while rst_n is low",
                  ASYNC ? "asynchronously reset" : "synchronously reset");
    reset_q <= !rst_n;
  end

endmodule

// ----------------------------------------------------------------
// Scan enable at the top's pins
// ----------------------------------------------------------------
// scan_en changes 5 to 20 ns after a rising edge of both clocks, and each
// clock's next rising edge comes at least 20 ns after the change
// (Linnet-DEC interface, section 2.1). The first value, at time 0, is no
// change.
module scan_en_checks (
  input logic clk_dsp,
  input logic clk_fab,
  input logic scan_en
);

  realtime changed;
  realtime dsp_rose   = -1.0;
  realtime fab_rose   = -1.0;
  logic    dsp_judged = 1'b1;
  logic    fab_judged = 1'b1;

  always @(posedge scan_en or negedge scan_en)
    if ($realtime > 0) begin
      changed    = $realtime;
      dsp_judged = 1'b0;
      fab_judged = 1'b0;
      scan_en_after_dsp: assert (dsp_rose >= 0.0 && $realtime - dsp_rose >= 5.0 && $realtime - dsp_rose <= 20.0)
        else $error("INTERNAL FAIL scan_en_settle: %m: scan_en changes %0.3f ns after clk_dsp rose, 5 to 20 ns needed",
                    $realtime - dsp_rose);
      scan_en_after_fab: assert (fab_rose >= 0.0 && $realtime - fab_rose >= 5.0 && $realtime - fab_rose <= 20.0)
        else $error("INTERNAL FAIL scan_en_settle: %m: scan_en changes %0.3f ns after clk_fab rose, 5 to 20 ns needed",
                    $realtime - fab_rose);
    end

  always @(posedge clk_dsp) begin
    dsp_rose = $realtime;
    if (!dsp_judged && $realtime > changed) begin
      dsp_judged = 1'b1;
      scan_en_ahead_dsp: assert ($realtime - changed >= 20.0)
        else $error("INTERNAL FAIL scan_en_settle: %m: clk_dsp rises %0.3f ns after scan_en changed, 20 ns needed",
                    $realtime - changed);
    end
  end

  always @(posedge clk_fab) begin
    fab_rose = $realtime;
    if (!fab_judged && $realtime > changed) begin
      fab_judged = 1'b1;
      scan_en_ahead_fab: assert ($realtime - changed >= 20.0)
        else $error("INTERNAL FAIL scan_en_settle: %m: clk_fab rises %0.3f ns after scan_en changed, 20 ns needed",
                    $realtime - changed);
    end
  end

endmodule

bind linnet_dec scan_en_checks u_scan_en_checks (
  .clk_dsp (clk_dsp),
  .clk_fab (clk_fab),
  .scan_en (scan_en)
);

// ----------------------------------------------------------------
// Bindings inside the partition
// ----------------------------------------------------------------
bind dec_channel clock_gate_checks u_clock_gate_checks (
  .clk       (clk_dsp),
  .chan_en   (chan_en),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .gated_clk (u_clock_gate.gated_clk)
);

bind dec_channel idle_select_checks u_idle_select_checks (
  .clk          (clk_dsp),
  .chan_en      (chan_en),
  .tbl_wr       (tbl_wr),
  .tbl_rd       (tbl_rd),
  .tbl_branch   (tbl_branch),
  .macro_select ({g_branch[3].u_table.select, g_branch[2].u_table.select,
                  g_branch[1].u_table.select, g_branch[0].u_table.select})
);

bind dec_channel partition_port_checks u_partition_port_checks (
  .clk        (clk_dsp),
  .rst_n      (rst_n),
  .chan_mute  (chan_mute),
  .tbl_rdata  (tbl_rdata),
  .tbl_rvalid (tbl_rvalid),
  .sat_event  (sat_event)
);

bind dec_table_port readback_pick_checks u_readback_pick_checks (
  .clk    (clk),
  .branch (read_branch[1]),
  .field  (read_field[1]),
  .pick   (read_pick_q)
);

/* verilator lint_off WIDTHEXPAND */

// Synchronous resets
bind dec_input_capture reset_value_checks #(.ASYNC(1'b0)) u_reset_value_checks (
  .clk   (gated_clk),
  .rst_n (rst_n),
  .value ({word_q, previous_q, oldest_q})
);

bind dec_table_port reset_value_checks #(.ASYNC(1'b0)) u_reset_value_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({access_q, macro_select, macro_write, field_mask_q, address_q, write_data_q,
           read_valid, read_branch, read_field, tbl_rdata, tbl_rvalid})
);

bind dec_bist_port reset_value_checks #(.ASYNC(1'b0)) u_reset_value_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({test_en, test_wen, test_ren, test_clear, test_addr, test_data})
);

bind dec_bist_band reset_value_checks #(.ASYNC(1'b0)) u_reset_value_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({lookahead_wen, lookahead_ren, lookahead_clear, lookahead_addr, lookahead_data,
           macro_bist_select, macro_bist_write, macro_bist_read, macro_bist_address,
           drive_data, drive_clear})
);

// Asynchronous resets
bind dec_bist_band reset_value_checks #(.ASYNC(1'b1)) u_flag_reset_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({check_q, clear_q, expect_q, bist_fail})
);

bind dec_read_register reset_value_checks #(.ASYNC(1'b1)) u_reset_value_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({read_data_q, fold_q})
);

bind dec_group_sum reset_value_checks #(.ASYNC(1'b1)) u_reset_value_checks (
  .clk   (gated_clk),
  .rst_n (rst_n),
  .value ({low_pair_q, high_pair_q, carry_q, group_sum})
);

bind dec_chain reset_value_checks #(.ASYNC(1'b1)) u_reset_value_checks (
  .clk   (gated_clk),
  .rst_n (rst_n),
  .value ({line3, line2, line1, y1})
);

bind dec_halfband reset_value_checks #(.ASYNC(1'b1)) u_reset_value_checks (
  .clk   (gated_clk),
  .rst_n (rst_n),
  .value ({history, centre_sample, centre_q, sum_q, carry_q, y2})
);

bind dec_hb_tap reset_value_checks #(.ASYNC(1'b1)) u_reset_value_checks (
  .clk   (gated_clk),
  .rst_n (rst_n),
  .value ({pair_sum, product_sum, product_carry})
);

bind dec_round_sat reset_value_checks #(.ASYNC(1'b1)) u_reset_value_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({smp_data, clipped_q, smp_valid, sat_event})
);

/* verilator lint_on WIDTHEXPAND */
