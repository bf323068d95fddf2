// ----------------------------------------------------------------
// dec_hb_tap.sv  Pre-add and shift-add terms of one side tap
// ----------------------------------------------------------------
module dec_hb_tap #(
  parameter int TAP = 0
) (
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [20:0] near_sample,
  input  logic [20:0] far_sample,
  output logic [38:0] product_sum,
  output logic [38:0] product_carry
);

  import dec_hb_coeffs_pkg::TERM_COUNT;
  import dec_hb_coeffs_pkg::csd_shift;
  import dec_hb_coeffs_pkg::csd_sign;

  // ----------------------------------------------------------------
  // Stage 6: symmetric pre-add
  // ----------------------------------------------------------------
  logic [21:0] pair_sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else begin
      pair_sum <= {near_sample[20], near_sample} + {far_sample[20], far_sample};
    end
  end

  // ----------------------------------------------------------------
  // Stage 7: CSD terms in carry-save form
  // ----------------------------------------------------------------
  // A subtracted term enters inverted. The halfband adds the missing ones
  // back as one constant, so this stage holds no carry chain.
  logic [38:0]                 extended;
  logic [TERM_COUNT-1:0][38:0] term_row;
  logic [38:0]                 row_sum;
  logic [38:0]                 row_carry;

  assign extended = {{17{pair_sum[21]}}, pair_sum};

  for (genvar term = 0; term < TERM_COUNT; term++) begin : g_term
    localparam int SHIFT = csd_shift(dec_pkg::HB_TAPS, TAP, term);
    localparam int SIGN  = csd_sign(dec_pkg::HB_TAPS, TAP, term);

    if (SIGN > 0) begin : g_add
      assign term_row[term] = extended << SHIFT;
    end else if (SIGN < 0) begin : g_subtract
      assign term_row[term] = ~(extended << SHIFT);
    end else begin : g_none
      assign term_row[term] = '0;
    end
  end

  dec_hb_compress #(
    .COUNT (TERM_COUNT),
    .WIDTH (39)
  ) u_compress (
    .operand (term_row),
    .sum     (row_sum),
    .carry   (row_carry)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
    end else begin
      product_sum   <= row_sum;
      product_carry <= row_carry;
    end
  end

endmodule
