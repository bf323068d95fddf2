// ----------------------------------------------------------------
// xprop_no_reset.v  Top netlist whose valid register has no reset
// ----------------------------------------------------------------
// Bad input of checks/xprop.sh: fab_out_valid holds its power-up value,
// because the register's reset pin is tied off and it reloads itself.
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
  wire tie_low;
  wire valid_next;

  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_tielo u_tie_low (.L_LO(tie_low));
  sg13g2_mux2_1 u_valid_mux (.A0(fab_out_valid), .A1(scan_in[0]), .S(scan_en), .X(valid_next));
  sg13g2_dfrbpq_1 u_valid_q (.CLK(clk_fab), .D(valid_next), .RESET_B(tie_high), .Q(fab_out_valid));

  assign fab_in_ready  = tie_low;
  assign fab_out_reply = tie_low;
  assign fab_out_data  = {64{tie_low}};
  assign scan_out      = {10{tie_low}};
endmodule
