// ----------------------------------------------------------------
// dec_round_sat.sv  Rounding, saturation and sample flags
// ----------------------------------------------------------------
module dec_round_sat (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        chan_en,
  input  logic        chan_mute,
  input  logic        dec_phase,
  // Bits below the rounding point cannot change the sample
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0] y2,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] smp_data,
  output logic        smp_valid,
  output logic        sat_event
);

  // ----------------------------------------------------------------
  // Round to nearest, ties up
  // ----------------------------------------------------------------
  logic [17:0] scaled;
  logic        clipped;
  logic [15:0] sample;

  assign scaled  = y2[38:21] + {17'd0, y2[20]};
  assign clipped = scaled[17:15] != 3'b000 && scaled[17:15] != 3'b111;
  assign sample  = clipped ? {scaled[17], {15{!scaled[17]}}} : scaled[15:0];

  // ----------------------------------------------------------------
  // Stage 10
  // ----------------------------------------------------------------
  logic clipped_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data  <= '0;
      clipped_q <= 1'b0;
    end else begin
      smp_data  <= sample;
      clipped_q <= clipped;
    end
  end

  // ----------------------------------------------------------------
  // Sample flags
  // ----------------------------------------------------------------
  // These run on the free clock. While the gate is shut, smp_data holds
  // its sample, so sat_event follows the held flag instead of the new one.
  logic clipped_held;

  assign clipped_held = chan_en ? clipped : clipped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      smp_valid <= dec_phase;
      sat_event <= clipped_held & dec_phase & !chan_mute;
    end
  end

endmodule
