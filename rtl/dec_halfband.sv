// ----------------------------------------------------------------
// dec_halfband.sv  Halfband filter, full precision
// ----------------------------------------------------------------
module dec_halfband (
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [20:0] y1,
  output logic [38:0] y2
);

  import dec_hb_coeffs_pkg::CENTRE_SHIFT;
  import dec_hb_coeffs_pkg::TERM_COUNT;
  import dec_hb_coeffs_pkg::csd_sign;

  localparam int TAPS      = dec_pkg::HB_TAPS;
  localparam int MIDDLE    = (TAPS - 1) / 2;
  localparam int SIDE_TAPS = (MIDDLE + 1) / 2;
  localparam int ROWS      = 2 * SIDE_TAPS + 1;

  // Subtracted terms, each owed a one at bit 0
  function automatic int subtracted_terms();
    int count;
    count = 0;
    for (int tap = 0; tap < SIDE_TAPS; tap++) begin
      for (int term = 0; term < TERM_COUNT; term++) begin
        if (csd_sign(TAPS, tap, term) < 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam int CORRECTION = subtracted_terms();

  // ----------------------------------------------------------------
  // y1 delay line
  // ----------------------------------------------------------------
  // delayed[k] is y1[n-k] while y1 holds y1[n]
  logic [TAPS-1:0][20:0] delayed;
  logic [TAPS-1:1][20:0] history;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[TAPS-2:1], y1};
    end
  end

  assign delayed = {history, y1};

  // ----------------------------------------------------------------
  // Stages 6 and 7: pre-adds and shift-add terms
  // ----------------------------------------------------------------
  logic [ROWS-1:0][38:0] row;
  logic [20:0]           centre_sample;
  logic [20:0]           centre_q;

  for (genvar tap = 0; tap < SIDE_TAPS; tap++) begin : g_tap
    dec_hb_tap #(
      .TAP (tap)
    ) u_tap (
      .gated_clk     (gated_clk),
      .rst_n         (rst_n),
      .near_sample   (delayed[MIDDLE - 2 * tap - 1]),
      .far_sample    (delayed[MIDDLE + 2 * tap + 1]),
      .product_sum   (row[2 * tap]),
      .product_carry (row[2 * tap + 1])
    );
  end

  // Centre tap, a plain shift, with the correction in its free low bits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_sample <= '0;
      centre_q      <= '0;
    end else begin
      centre_sample <= delayed[MIDDLE];
      centre_q      <= centre_sample;
    end
  end

  assign row[ROWS-1] = {{(39 - 21 - CENTRE_SHIFT){centre_q[20]}}, centre_q, CENTRE_SHIFT'(CORRECTION)};

  // ----------------------------------------------------------------
  // Stage 8: compression
  // ----------------------------------------------------------------
  logic [38:0] tree_sum;
  logic [38:0] tree_carry;
  logic [38:0] sum_q;
  logic [38:0] carry_q;

  dec_hb_compress #(
    .COUNT (ROWS),
    .WIDTH (39)
  ) u_compress (
    .operand (row),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // ----------------------------------------------------------------
  // Stage 9: final add
  // ----------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      y2 <= '0;
    end else begin
      y2 <= sum_q + carry_q;
    end
  end

endmodule
