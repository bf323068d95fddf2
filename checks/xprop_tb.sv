// ----------------------------------------------------------------
// xprop_tb.sv  Unknown control outputs after the minimum reset
// ----------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam real DSP_PERIOD = 8.51;
  localparam real FAB_PERIOD = 10.0;
  localparam real RESET_NS   = 100.0;
  localparam real END_NS     = 3100.0;

  logic        clk_dsp;
  logic        rst_dsp_n;
  logic        clk_fab;
  logic        rst_fab_n;
  logic [11:0] mod0_data;
  logic [11:0] mod1_data;
  logic [11:0] mod2_data;
  logic [11:0] mod3_data;
  logic [31:0] fab_in_data;
  logic        fab_in_valid;
  logic        fab_in_ready;
  logic [63:0] fab_out_data;
  logic        fab_out_valid;
  logic        fab_out_ready;
  logic        fab_out_reply;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        bist_en;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic [3:0]  bist_data;
  logic [15:0] bist_fail;

  linnet_dec dut (.*);

  // ----------------------------------------------------------------
  // Clocks and known inputs
  // ----------------------------------------------------------------
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_PERIOD / 2) clk_dsp = !clk_dsp;
  end

  initial begin
    clk_fab = 1'b0;
    #3.0;
    forever #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  end

  logic [47:0] modulator;

  initial begin
    modulator = 48'h5A3C_96E1_0F87;
    forever begin
      {mod3_data, mod2_data, mod1_data, mod0_data} = modulator;
      @(negedge clk_dsp);
      modulator = {modulator[46:0], modulator[47] ^ modulator[46] ^ modulator[20] ^ modulator[19]};
    end
  end

  initial begin
    rst_dsp_n     = 1'b0;
    rst_fab_n     = 1'b0;
    fab_in_data   = 32'h0;
    fab_in_valid  = 1'b0;
    fab_out_ready = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 10'h0;
    bist_en       = 1'b0;
    bist_wen      = 1'b0;
    bist_ren      = 1'b0;
    bist_clear    = 1'b0;
    bist_addr     = 8'h0;
    bist_data     = 4'h0;
    #(RESET_NS);
    rst_dsp_n = 1'b1;
    rst_fab_n = 1'b1;
  end

  // ----------------------------------------------------------------
  // Packets
  // ----------------------------------------------------------------
  // A word is driven at a clk_fab falling edge and taken at the first
  // rising edge that finds fab_in_ready high.
  task automatic send(input logic [31:0] word);
    logic taken;
    fab_in_data  = word;
    fab_in_valid = 1'b1;
    taken        = 1'b0;
    while (!taken) begin
      taken = (fab_in_ready === 1'b1);
      @(negedge clk_fab);
    end
    fab_in_valid = 1'b0;
  endtask

  int packets_sent = 0;

  initial begin
    #(RESET_NS);
    @(negedge clk_fab);
    send(32'h2000_0000);       // REG_READ ID
    packets_sent++;
    send(32'h2000_0008);       // REG_READ STATUS
    packets_sent++;
    send(32'h3100_0005);       // TBL_LOAD branch 1, one word at 5
    send(32'h2222_1111);
    send(32'h4444_3333);
    packets_sent++;
    send(32'h49C0_0005);       // TBL_READ channel 2, branch 1, field 3, word 5
    packets_sent++;
  end

  // ----------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------
  int samples = 0;
  int unknown = 0;
  int beats   = 0;
  int replies = 0;

  // Icarus misjudges $isunknown of a concatenation, so a reduction is used
  function automatic logic unknown_bits(input logic [75:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic look(input string clock);
    if ($realtime < RESET_NS) return;
    samples++;
    if (unknown_bits({fab_in_ready, fab_out_valid, fab_out_reply, scan_out, bist_fail})) begin
      unknown++;
      if (unknown <= 10)
        $display("%0.2f ns at %s: fab_in_ready %b fab_out_valid %b fab_out_reply %b scan_out %b bist_fail %b",
                 $realtime, clock, fab_in_ready, fab_out_valid, fab_out_reply, scan_out, bist_fail);
    end
    if (fab_out_valid === 1'b1 && unknown_bits(fab_out_data)) begin
      unknown++;
      if (unknown <= 10)
        $display("%0.2f ns at %s: fab_out_data %h while fab_out_valid is high", $realtime, clock, fab_out_data);
    end
  endtask

  always @(negedge clk_dsp) look("clk_dsp");

  always @(negedge clk_fab) begin
    look("clk_fab");
    if ($realtime >= RESET_NS && fab_out_valid === 1'b1) begin
      beats++;
      if (fab_out_reply === 1'b1) replies++;
    end
  end

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------
  initial begin
    #(END_NS);
    if (unknown == 0 && packets_sent == 4 && replies >= 3 && beats > replies)
      $display("XPROP PASS 0 unknown of %0d samples from %0.0f to %0.0f ns, %0d beats, %0d replies",
               samples, RESET_NS, END_NS, beats, replies);
    else
      $display("XPROP FAIL %0d unknown of %0d samples from %0.0f to %0.0f ns, %0d beats, %0d replies, %0d of 4 packets taken",
               unknown, samples, RESET_NS, END_NS, beats, replies, packets_sent);
    $finish;
  end

endmodule
