// ----------------------------------------------------------------
// dec_table_sram.sv  Folded table of one polyphase branch
// ----------------------------------------------------------------
module dec_table_sram (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_en,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_data,
  output logic [63:0] read_data
);

  // Every selected cycle but a write is a read, so a write never reads through
  logic read;

  assign read = !write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
