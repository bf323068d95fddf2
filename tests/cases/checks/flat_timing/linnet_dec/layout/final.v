// ----------------------------------------------------------------
// final.v  Small top netlist without parasitics
// ----------------------------------------------------------------
// Bad input of checks/flat_timing.sh: the layout folders hold netlists but
// no parasitics.
module linnet_dec (clk_dsp, rst_dsp_n, clk_fab, rst_fab_n, mod0_data, mod1_data, mod2_data, mod3_data,
                   fab_in_data, fab_in_valid, fab_in_ready, fab_out_data, fab_out_valid, fab_out_ready,
                   fab_out_reply, scan_en, scan_mode, scan_in, scan_out);
  input         clk_dsp;
  input         rst_dsp_n;
  input         clk_fab;
  input         rst_fab_n;
  input  [11:0] mod0_data;
  input  [11:0] mod1_data;
  input  [11:0] mod2_data;
  input  [11:0] mod3_data;
  input  [31:0] fab_in_data;
  input         fab_in_valid;
  output        fab_in_ready;
  output [63:0] fab_out_data;
  output        fab_out_valid;
  input         fab_out_ready;
  output        fab_out_reply;
  input         scan_en;
  input         scan_mode;
  input  [9:0]  scan_in;
  output [9:0]  scan_out;

  wire tie_high;
  wire valid_late;
  wire beat_q;
  wire beat;
  wire scan_late;
  wire scan_q;
  wire scan;

  dec_channel u_chan0 (.clk_dsp(clk_dsp), .mod_data(mod0_data));
  dec_channel u_chan1 (.clk_dsp(clk_dsp), .mod_data(mod1_data));
  dec_channel u_chan2 (.clk_dsp(clk_dsp), .mod_data(mod2_data));
  dec_channel u_chan3 (.clk_dsp(clk_dsp), .mod_data(mod3_data));

  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_dlygate4sd3_1 u_hold (.A(fab_in_valid), .X(valid_late));
  sg13g2_dfrbpq_1 u_beat_q (.CLK(clk_fab), .D(valid_late), .RESET_B(tie_high), .Q(beat_q));
  sg13g2_buf_16 u_beat_buffer (.A(beat_q), .X(beat));
  sg13g2_dlygate4sd3_1 u_scan_hold (.A(scan_in[0]), .X(scan_late));
  sg13g2_dfrbpq_1 u_scan_q (.CLK(clk_dsp), .D(scan_late), .RESET_B(tie_high), .Q(scan_q));
  sg13g2_buf_4 u_scan_buffer (.A(scan_q), .X(scan));

  assign fab_in_ready  = beat;
  assign fab_out_data  = {beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat, beat};
  assign fab_out_valid = beat;
  assign fab_out_reply = beat;
  assign scan_out      = {beat, scan, scan, scan, scan, scan, scan, scan, scan, scan};
endmodule
