// ----------------------------------------------------------------
// dec_read_register.sv  Read data and fold flag of one macro
// ----------------------------------------------------------------
module dec_read_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] read_data,
  input  logic        fold,
  output logic [63:0] read_data_q,
  output logic        fold_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
      fold_q      <= 1'b0;
    end else begin
      read_data_q <= read_data;
      fold_q      <= fold;
    end
  end

endmodule
