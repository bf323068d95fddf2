// ----------------------------------------------------------------
// smp_fifo_ctrl.sv  Shared Gray pointers of the sample FIFOs
// ----------------------------------------------------------------
module smp_fifo_ctrl (
  // Write side
  input  logic       clk_dsp,
  input  logic       dsp_xclr_n,
  input  logic       wr_en,
  output logic       wr_full,

  // Read side
  input  logic       clk_fab,
  input  logic       fab_xrst_n,
  input  logic       rd_en,
  output logic       rd_empty,
  output logic [3:0] rd_addr
);

  // One pointer pair serves all four FIFOs, so full and empty are the same
  // for every channel in every cycle and channel alignment cannot slip

  // ----------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------
  logic [4:0] wr_bin_q;
  logic [4:0] wr_gray_q;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_q;
  logic [4:0] rd_gray_dsp;

  assign wr_bin_next = wr_bin_q + 5'd1;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_xclr_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_en) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  cdc_sync #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     (rd_gray_q),
    .q     (rd_gray_dsp)
  );

  assign wr_full = wr_gray_q == {~rd_gray_dsp[4:3], rd_gray_dsp[2:0]};

  // ----------------------------------------------------------------
  // Read pointer
  // ----------------------------------------------------------------
  // The write pointer synchronizer is held in reset with the read side, so
  // no write is seen before the third clk_fab edge after fab_xrst_n rises.
  logic [4:0] rd_bin_q;
  logic [4:0] rd_bin_next;
  logic [4:0] wr_gray_fab;

  assign rd_bin_next = rd_bin_q + 5'd1;

  always_ff @(posedge clk_fab or negedge fab_xrst_n) begin
    if (!fab_xrst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_en) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  cdc_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (clk_fab),
    .rst_n (fab_xrst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_fab)
  );

  assign rd_empty = rd_gray_q == wr_gray_fab;
  assign rd_addr  = rd_bin_q[3:0];

endmodule
