// ----------------------------------------------------------------
// dec_chain.sv  Transposed chain of the four tap groups
// ----------------------------------------------------------------
module dec_chain (
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic [3:0][18:0] group_sum,
  output logic [20:0]      y1
);

  // Group 3 delay, then groups 2 and 1 added as they pass
  logic [2:0][18:0] line3;
  logic [2:0][19:0] line2;
  logic [2:0][19:0] line1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line3 <= '0;
      line2 <= '0;
      line1 <= '0;
      y1    <= '0;
    end else begin
      line3[0] <= group_sum[3];
      line3[1] <= line3[0];
      line3[2] <= line3[1];
      line2[0] <= {group_sum[2][18], group_sum[2]} + {line3[2][18], line3[2]};
      line2[1] <= line2[0];
      line2[2] <= line2[1];
      line1[0] <= {group_sum[1][18], group_sum[1]} + line2[2];
      line1[1] <= line1[0];
      line1[2] <= line1[1];
      y1       <= {{2{group_sum[0][18]}}, group_sum[0]} + {line1[2][19], line1[2]};
    end
  end

endmodule
