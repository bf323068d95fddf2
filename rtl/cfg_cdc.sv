// ----------------------------------------------------------------
// cfg_cdc.sv  Command handshake between clk_fab and clk_dsp
// ----------------------------------------------------------------
module cfg_cdc (
  // clk_fab side
  input  logic        clk_fab,
  input  logic        fab_xrst_n,
  input  logic        cmd_load,
  input  logic        cmd_send,
  input  logic        cmd_ctrl,
  input  logic        cmd_stat_rd,
  input  logic        cmd_stat_clr,
  input  logic        cmd_tbl_wr,
  input  logic        cmd_tbl_rd,
  input  logic [3:0]  cmd_sel,
  input  logic [1:0]  cmd_branch,
  input  logic [1:0]  cmd_field,
  input  logic [7:0]  cmd_addr,
  input  logic [63:0] cmd_data,
  input  logic [3:0]  ctrl_en,
  input  logic [3:0]  ctrl_mute,
  input  logic        test_mode,
  output logic        cmd_idle,
  output logic        cmd_done,
  output logic        cmd_refused,
  output logic [15:0] cmd_resp,

  // clk_dsp side
  input  logic        clk_dsp,
  input  logic        dsp_xrst_n,
  input  logic        dsp_xclr_n,
  input  logic        op_done,
  input  logic        op_refused,
  input  logic [15:0] op_resp,
  output logic        op_start,
  output logic        op_ctrl,
  output logic        op_stat_rd,
  output logic        op_stat_clr,
  output logic        op_tbl_wr,
  output logic        op_tbl_rd,
  output logic [3:0]  op_sel,
  output logic [1:0]  op_branch,
  output logic [1:0]  op_field,
  output logic [7:0]  op_addr,
  output logic [63:0] op_data
);

  // ----------------------------------------------------------------
  // Request, clk_fab side
  // ----------------------------------------------------------------
  // A reset leaves the CTRL sync due, and it goes out at the first edge
  // after fab_xrst_n rises. Until its completion cmd_idle stays low.
  logic request_q;
  logic sync_due_q;
  logic ack_fab;
  logic send_sync;

  assign send_sync = sync_due_q & fab_xrst_n;
  assign cmd_done  = !cmd_idle & !sync_due_q & (ack_fab == request_q);

  always_ff @(posedge clk_fab or negedge fab_xrst_n) begin
    if (!fab_xrst_n) begin
      request_q  <= 1'b0;
      sync_due_q <= 1'b1;
      cmd_idle   <= 1'b0;
    end else if (sync_due_q) begin
      request_q  <= !request_q;
      sync_due_q <= 1'b0;
    end else if (cmd_send) begin
      request_q  <= !request_q;
      cmd_idle   <= 1'b0;
    end else if (cmd_done) begin
      cmd_idle   <= 1'b1;
    end
  end

  // A CTRL write taken while clk_fab still sees test mode goes out with
  // every mute bit set, as cfg_regs stores it. The clk_dsp side may already
  // have left test mode, and would otherwise take the written mute bits.
  logic [63:0] load_data;

  assign load_data = cmd_ctrl ? {cmd_data[63:44], cmd_data[43:40] | {4{test_mode}}, cmd_data[39:0]} : cmd_data;

  // Payload, held while a command is outstanding. It has no reset, so a
  // clk_fab reset never changes a table word that the clk_dsp side is still
  // writing.
  always_ff @(posedge clk_fab) begin
    if (send_sync) begin
      op_ctrl     <= 1'b1;
      op_stat_rd  <= 1'b0;
      op_stat_clr <= 1'b0;
      op_tbl_wr   <= 1'b0;
      op_tbl_rd   <= 1'b0;
      op_sel      <= '0;
      op_branch   <= '0;
      op_field    <= '0;
      op_addr     <= '0;
      op_data     <= {20'd0, ctrl_mute, 4'd0, ctrl_en, 32'd0};
    end else if (cmd_load) begin
      op_ctrl     <= cmd_ctrl;
      op_stat_rd  <= cmd_stat_rd;
      op_stat_clr <= cmd_stat_clr;
      op_tbl_wr   <= cmd_tbl_wr;
      op_tbl_rd   <= cmd_tbl_rd;
      op_sel      <= cmd_sel;
      op_branch   <= cmd_branch;
      op_field    <= cmd_field;
      op_addr     <= cmd_addr;
      op_data     <= load_data;
    end
  end

  // ----------------------------------------------------------------
  // Request, clk_dsp side
  // ----------------------------------------------------------------
  logic request_dsp;
  logic taken_q;
  logic ack_q;

  cdc_sync u_request_sync (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_dsp)
  );

  // Nothing starts or finishes while dsp_xrst_n is low, so a sequence cut
  // short by the reset is never acknowledged
  assign op_start = dsp_xrst_n & (request_dsp != taken_q);

  always_ff @(posedge clk_dsp) begin
    if (!dsp_xrst_n) begin
      taken_q <= 1'b0;
    end else if (op_start) begin
      taken_q <= request_dsp;
    end
  end

  // ----------------------------------------------------------------
  // Acknowledge and response
  // ----------------------------------------------------------------
  logic finish;

  assign finish = op_done & dsp_xrst_n;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_xclr_n) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= !ack_q;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (finish) begin
      cmd_refused <= op_refused;
      cmd_resp    <= op_resp;
    end
  end

  cdc_sync u_ack_sync (
    .clk   (clk_fab),
    .rst_n (fab_xrst_n),
    .d     (ack_q),
    .q     (ack_fab)
  );

endmodule
