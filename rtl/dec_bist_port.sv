// ----------------------------------------------------------------
// dec_bist_port.sv  Memory test command register at the pins
// ----------------------------------------------------------------
module dec_bist_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic       bist_clear,
  input  logic [7:0] bist_addr,
  input  logic [3:0] bist_data,
  output logic       test_en,
  output logic       test_wen,
  output logic       test_ren,
  output logic       test_clear,
  output logic [7:0] test_addr,
  output logic [3:0] test_data
);

  // The enable feeds A_BIST_EN through the band registers, so the reset is
  // synchronous like that of every other macro input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_en    <= 1'b0;
      test_wen   <= 1'b0;
      test_ren   <= 1'b0;
      test_clear <= 1'b0;
      test_addr  <= '0;
      test_data  <= '0;
    end else begin
      test_en    <= bist_en;
      test_wen   <= bist_wen;
      test_ren   <= bist_ren & !bist_wen;
      test_clear <= bist_clear;
      test_addr  <= bist_addr;
      test_data  <= bist_data;
    end
  end

endmodule
