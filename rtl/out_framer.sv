// ----------------------------------------------------------------
// out_framer.sv  Sample and reply beats on the outbound stream
// ----------------------------------------------------------------
module out_framer (
  input  logic             clk_fab,
  input  logic             fab_rst_n,

  // Sample FIFOs
  input  logic             fifo_empty,
  input  logic [3:0][15:0] fifo_data,
  output logic             fifo_rd,

  // Reply slot
  input  logic             reply_full,
  input  logic [63:0]      reply_beat,
  output logic             reply_take,

  // Outbound stream
  output logic [63:0]      fab_out_data,
  output logic             fab_out_valid,
  output logic             fab_out_reply,
  input  logic             fab_out_ready
);

  // The next beat is chosen from registers alone, so fab_out_ready only
  // decides whether it is loaded
  logic        samples_ready;
  logic        advance;
  logic        beat_ready;
  logic [63:0] beat_next;

  assign samples_ready = !fifo_empty;
  assign beat_ready    = samples_ready | reply_full;
  assign beat_next     = samples_ready ? fifo_data : reply_beat;
  assign advance       = !fab_out_valid | fab_out_ready;
  assign fifo_rd       = advance & samples_ready;
  assign reply_take    = advance & !samples_ready & reply_full;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_out_valid <= 1'b0;
      fab_out_reply <= 1'b0;
      fab_out_data  <= '0;
    end else if (advance) begin
      fab_out_valid <= beat_ready;
      fab_out_reply <= !samples_ready & reply_full;
      if (beat_ready) begin
        fab_out_data <= beat_next;
      end
    end
  end

endmodule
