// ----------------------------------------------------------------
// smp_fifo.sv  Sample FIFO storage of one channel
// ----------------------------------------------------------------
module smp_fifo (
  input  logic        clk_dsp,
  input  logic        dsp_xclr_n,
  input  logic        wr_en,
  input  logic [15:0] wr_data,
  input  logic [3:0]  rd_addr,
  output logic [15:0] rd_data
);

  // ----------------------------------------------------------------
  // Word select
  // ----------------------------------------------------------------
  // Each FIFO keeps its own one-hot copy of the write pointer beside its
  // storage, so the late write strobe reaches the four FIFOs as one net and
  // the word enables are decoded locally. It clears and advances with the
  // binary pointer of smp_fifo_ctrl; keep stops synthesis from merging the
  // four copies into one that spans the top.
  logic [15:0] word_select_q;

  (* keep *)
  always_ff @(posedge clk_dsp) begin
    if (!dsp_xclr_n) begin
      word_select_q <= 16'b1;
    end else if (wr_en) begin
      word_select_q <= {word_select_q[14:0], word_select_q[15]};
    end
  end

  // ----------------------------------------------------------------
  // Word registers, stage 11
  // ----------------------------------------------------------------
  logic [15:0] word_q [16];

  for (genvar word = 0; word < 16; word++) begin : g_word
    always_ff @(posedge clk_dsp) begin
      if (wr_en & word_select_q[word]) begin
        word_q[word] <= wr_data;
      end
    end
  end

  // The read side takes a word only after the synchronized write pointer
  // has passed it
  assign rd_data = word_q[rd_addr];

endmodule
