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

  // ----------------------------------------------------------------
  // Stage 3: pair sums
  // ----------------------------------------------------------------
  // Branches 0 and 1 are added in band L1 and branches 2 and 3 in band L2,
  // so only 17 bits of each field pair cross the M1 and M2 span. A folded
  // field is negated as its inversion plus a carry-in of one. The first
  // carry-in of a pair goes into its adder and the second travels to stage 4.
  logic [3:0][16:0] term;
  logic [16:0]      low_pair;
  logic [16:0]      high_pair;
  logic [16:0]      low_pair_q;
  logic [16:0]      high_pair_q;
  logic [1:0]       carry_q;

  for (genvar branch = 0; branch < 4; branch++) begin : g_term
    assign term[branch] = {field[branch][15], field[branch]} ^ {17{fold[branch]}};
  end

  assign low_pair  = term[0] + term[1] + 17'(fold[0]);
  assign high_pair = term[2] + term[3] + 17'(fold[2]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pair_q  <= '0;
      high_pair_q <= '0;
      carry_q     <= '0;
    end else begin
      low_pair_q  <= low_pair;
      high_pair_q <= high_pair;
      carry_q     <= {fold[3], fold[1]};
    end
  end

  // ----------------------------------------------------------------
  // Stage 4: group sum
  // ----------------------------------------------------------------
  logic [18:0] low_wide;
  logic [18:0] high_wide;
  logic [18:0] carry_count;

  assign low_wide    = {{2{low_pair_q[16]}}, low_pair_q};
  assign high_wide   = {{2{high_pair_q[16]}}, high_pair_q};
  assign carry_count = {17'd0, carry_q[1] & carry_q[0], carry_q[1] ^ carry_q[0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
    end else begin
      group_sum <= low_wide + high_wide + carry_count;
    end
  end

endmodule
