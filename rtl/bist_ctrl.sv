// ----------------------------------------------------------------
// bist_ctrl.sv  Memory test port registers and test mode
// ----------------------------------------------------------------
module bist_ctrl (
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  input  logic [3:0]  bist_data,
  input  logic [15:0] chan_fail,
  output logic        test_en,
  output logic        test_wen,
  output logic        test_ren,
  output logic        test_clear,
  output logic [7:0]  test_addr,
  output logic [3:0]  test_data,
  output logic        test_mode,
  output logic [15:0] bist_fail
);

  // ----------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      test_en    <= 1'b0;
      test_wen   <= 1'b0;
      test_ren   <= 1'b0;
      test_clear <= 1'b0;
      test_addr  <= '0;
      test_data  <= '0;
      bist_fail  <= '0;
    end else begin
      test_en    <= bist_en;
      test_wen   <= bist_wen;
      test_ren   <= bist_ren;
      test_clear <= bist_clear;
      test_addr  <= bist_addr;
      test_data  <= bist_data;
      bist_fail  <= chan_fail;
    end
  end

  // ----------------------------------------------------------------
  // Test mode
  // ----------------------------------------------------------------
  // The macros leave test mode three edges after test_en falls, and their
  // functional selects open one edge later, so test mode covers the last
  // four samples of test_en. It is one register, since clk_fab takes it
  // through a synchronizer.
  logic [2:0] en_history_q;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      en_history_q <= '0;
      test_mode    <= 1'b0;
    end else begin
      en_history_q <= {en_history_q[1:0], test_en};
      test_mode    <= test_en | (|en_history_q);
    end
  end

endmodule
