// ----------------------------------------------------------------
// rst_ctrl.sv  Reset synchronization of both clock domains
// ----------------------------------------------------------------
module rst_ctrl (
  input  logic clk_dsp,
  input  logic clk_fab,
  input  logic rst_dsp_n,
  input  logic rst_fab_n,
  input  logic scan_mode,
  output logic       dsp_rst_n,
  output logic [3:0] chan_rst_n,
  output logic fab_rst_n,
  output logic dsp_xrst_n,
  output logic dsp_xclr_n,
  output logic fab_xrst_n
);

  // ----------------------------------------------------------------
  // Own domain
  // ----------------------------------------------------------------
  // Copies 1 to 4 reset the channel partitions
  rst_sync #(
    .COPIES (5)
  ) u_dsp_rst_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n ({chan_rst_n, dsp_rst_n})
  );

  rst_sync u_fab_rst_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  // ----------------------------------------------------------------
  // Crossing state, clk_dsp side
  // ----------------------------------------------------------------
  logic fab_rst_dsp_n;
  logic dsp_xrst_q;

  cdc_sync u_fab_rst_to_dsp (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_rst_dsp_n)
  );

  always_ff @(posedge clk_dsp) begin
    dsp_xrst_q <= dsp_rst_n & fab_rst_dsp_n;
  end

  // With the synchronizers bypassed in scan mode, each crossing reset takes
  // both reset ports directly, so neither side accepts a transfer while the
  // other is held in reset
  assign dsp_xrst_n = scan_mode ? dsp_rst_n & fab_rst_n : dsp_xrst_q;

  // ----------------------------------------------------------------
  // Crossing state, clk_fab side
  // ----------------------------------------------------------------
  logic dsp_xrst_fab_n;
  logic fab_xrst_q;

  cdc_sync u_dsp_xrst_to_fab (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (dsp_xrst_n),
    .q     (dsp_xrst_fab_n)
  );

  always_ff @(posedge clk_fab) begin
    fab_xrst_q <= fab_rst_n & dsp_xrst_fab_n;
  end

  assign fab_xrst_n = scan_mode ? fab_rst_n & dsp_rst_n : fab_xrst_q;

  // ----------------------------------------------------------------
  // Late clear of the clk_dsp crossing outputs
  // ----------------------------------------------------------------
  // The write pointers and the handshake acknowledge are cleared two edges
  // after dsp_xrst_n falls and released with it. By then the clk_fab side is
  // in reset, so it never takes the cleared value for a write or a reply.
  logic [1:0] dsp_xrst_late_q;

  always_ff @(posedge clk_dsp) begin
    dsp_xrst_late_q <= {dsp_xrst_late_q[0], dsp_xrst_n};
  end

  assign dsp_xclr_n = dsp_xrst_n | dsp_xrst_late_q[1];

endmodule
