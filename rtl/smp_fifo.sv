// ----------------------------------------------------------------
// smp_fifo.sv  Sample FIFO storage of one channel
// ----------------------------------------------------------------
module smp_fifo (
  input  logic        clk_dsp,
  input  logic        wr_en,
  input  logic [3:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [3:0]  rd_addr,
  output logic [15:0] rd_data
);

  // Word registers, stage 11. The word select is decoded from the pointer
  // register, so the late write strobe only gates it.
  logic [15:0] word_q [16];
  logic [15:0] word_select;

  assign word_select = 16'b1 << wr_addr;

  for (genvar word = 0; word < 16; word++) begin : g_word
    always_ff @(posedge clk_dsp) begin
      if (wr_en & word_select[word]) begin
        word_q[word] <= wr_data;
      end
    end
  end

  // The read side takes a word only after the synchronized write pointer
  // has passed it
  assign rd_data = word_q[rd_addr];

endmodule
