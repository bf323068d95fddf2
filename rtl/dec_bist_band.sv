// ----------------------------------------------------------------
// dec_bist_band.sv  Memory test drive and compare of one band
// ----------------------------------------------------------------
module dec_bist_band (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             test_wen,
  input  logic             test_ren,
  input  logic             test_clear,
  input  logic [7:0]       test_addr,
  input  logic [3:0]       test_data,
  input  logic [1:0][63:0] read_data_q,
  output logic             func_allow,
  output logic             macro_bist_en,
  output logic             macro_bist_select,
  output logic             macro_bist_write,
  output logic             macro_bist_read,
  output logic [7:0]       macro_bist_address,
  output logic [63:0]      macro_bist_data,
  output logic [1:0]       bist_fail
);

  // ----------------------------------------------------------------
  // Lookahead and drive registers
  // ----------------------------------------------------------------
  // A_BIST_EN switches the macro's input muxes and has no timing arc, so
  // both selects stay low in the cycle before and the cycle after each of
  // its changes. The lookahead register tells one cycle ahead that the
  // drive register will change. The enable copies have no reset: they
  // follow the pin register, which is reset, so even a reset never changes
  // A_BIST_EN next to an access.
  logic       lookahead_en;
  logic       lookahead_wen;
  logic       lookahead_ren;
  logic       lookahead_clear;
  logic [7:0] lookahead_addr;
  logic [3:0] lookahead_data;
  logic [3:0] drive_data;
  logic       drive_clear;
  logic       steady_test;

  // The two bands' registers hold equal values, and keep stops synthesis
  // from merging them, since each must stand in its own band beside its
  // macros' pins
  (* keep *)
  always_ff @(posedge clk) begin
    lookahead_en  <= test_en;
    macro_bist_en <= lookahead_en;
  end

  assign steady_test = test_en & lookahead_en & macro_bist_en;

  // The functional select register takes this, so A_MEN is low while any of
  // the three enable copies is high
  assign func_allow  = !(test_en | lookahead_en | macro_bist_en);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookahead_wen      <= 1'b0;
      lookahead_ren      <= 1'b0;
      lookahead_clear    <= 1'b0;
      lookahead_addr     <= '0;
      lookahead_data     <= '0;
      macro_bist_select  <= 1'b0;
      macro_bist_write   <= 1'b0;
      macro_bist_read    <= 1'b0;
      macro_bist_address <= '0;
      drive_data         <= '0;
      drive_clear        <= 1'b0;
    end else begin
      lookahead_wen      <= test_wen;
      lookahead_ren      <= test_ren;
      lookahead_clear    <= test_clear;
      lookahead_addr     <= test_addr;
      lookahead_data     <= test_data;
      macro_bist_select  <= (lookahead_wen | lookahead_ren) & steady_test;
      macro_bist_write   <= lookahead_wen;
      macro_bist_read    <= lookahead_ren;
      macro_bist_address <= lookahead_addr;
      drive_data         <= lookahead_data;
      drive_clear        <= lookahead_clear;
    end
  end

  assign macro_bist_data = {16{drive_data}};

  // ----------------------------------------------------------------
  // Expected word
  // ----------------------------------------------------------------
  // The expected background follows the read through the macro access and
  // the read register, so the compare sees the word of its own read.
  logic [1:0]      check_q;
  logic [1:0]      clear_q;
  logic [1:0][3:0] expect_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= '0;
      clear_q  <= '0;
      expect_q <= '0;
    end else begin
      check_q  <= {check_q[0], macro_bist_select & macro_bist_read};
      clear_q  <= {clear_q[0], drive_clear};
      expect_q <= {expect_q[0], drive_data};
    end
  end

  // ----------------------------------------------------------------
  // Compare and fail flags
  // ----------------------------------------------------------------
  logic [1:0] mismatch;

  for (genvar macro = 0; macro < 2; macro++) begin : g_compare
    assign mismatch[macro] = read_data_q[macro] != {16{expect_q[1]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= (bist_fail & ~{2{clear_q[1]}}) | ({2{check_q[1]}} & mismatch);
    end
  end

endmodule
