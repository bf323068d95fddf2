// ----------------------------------------------------------------
// dec_input_capture.sv  Port register, history and address fold
// ----------------------------------------------------------------
module dec_input_capture (
  input  logic            gated_clk,
  input  logic            rst_n,
  input  logic [11:0]     mod_data,
  output logic [3:0][7:0] address,
  output logic [3:0]      fold
);

  // These registers drive macro addresses, so their reset is synchronous
  logic [11:0] word_q;
  logic [11:0] previous_q;
  logic [11:0] oldest_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word_q     <= '0;
      previous_q <= '0;
      oldest_q   <= '0;
    end else begin
      word_q     <= mod_data;
      previous_q <= word_q;
      oldest_q   <= previous_q;
    end
  end

  // Branch addresses
  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    localparam int LSB = 9 - 3 * branch;

    logic [8:0] code;

    assign code            = {word_q[LSB +: 3], previous_q[LSB +: 3], oldest_q[LSB +: 3]};
    assign address[branch] = code[7:0] ^ {8{code[8]}};
    assign fold[branch]    = previous_q[LSB + 2];
  end

endmodule
