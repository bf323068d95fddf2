// ----------------------------------------------------------------
// dec_group_sum.sv  Folded partial sums of one tap group
// ----------------------------------------------------------------
module dec_group_sum (
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic [3:0][15:0] field,
  input  logic [3:0]       fold,
  output logic [18:0]      group_sum
);

  // Carry of a 3:2 row, top bit dropped
  function automatic logic [17:0] majority(
    input logic [17:0] first,
    input logic [17:0] second,
    input logic [17:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  // ----------------------------------------------------------------
  // Stage 3: inversion and 4:2 compression
  // ----------------------------------------------------------------
  // A folded field is negated as its inversion plus a carry-in of one. Two
  // carry-ins take the free low bits of the carry vectors, and the other two
  // are kept as a count for the stage 4 adder.
  logic [3:0][18:0] term;
  logic [18:0]      first_sum;
  logic [18:0]      first_carry;
  logic [18:0]      second_sum;
  logic [18:0]      second_carry;
  logic [18:0]      sum_q;
  logic [18:0]      carry_q;
  logic [1:0]       fold_count_q;

  for (genvar branch = 0; branch < 4; branch++) begin : g_term
    assign term[branch] = {{3{field[branch][15]}}, field[branch]} ^ {19{fold[branch]}};
  end

  assign first_sum    = term[0] ^ term[1] ^ term[2];
  assign first_carry  = {majority(term[0][17:0], term[1][17:0], term[2][17:0]), fold[0]};
  assign second_sum   = first_sum ^ first_carry ^ term[3];
  assign second_carry = {majority(first_sum[17:0], first_carry[17:0], term[3][17:0]), fold[1]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q        <= '0;
      carry_q      <= '0;
      fold_count_q <= '0;
    end else begin
      sum_q        <= second_sum;
      carry_q      <= second_carry;
      fold_count_q <= {fold[2] & fold[3], fold[2] ^ fold[3]};
    end
  end

  // ----------------------------------------------------------------
  // Stage 4: carry-propagate add
  // ----------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
    end else begin
      group_sum <= sum_q + carry_q + {17'd0, fold_count_q};
    end
  end

endmodule
