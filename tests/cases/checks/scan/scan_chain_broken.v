// ----------------------------------------------------------------
// scan_chain_broken.v  Scan chains with a break in chain 0
// ----------------------------------------------------------------
// Bad input of checks/scan_shift.py: the scan input of u_a3 is tied low,
// so chain 0 is broken after three flip-flops. Chain 1 runs through three
// flip-flops and ends on a lockup latch.
module scan_chain (clk_dsp, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input        clk_dsp;
  input        rst_n;
  input        scan_en;
  input        scan_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire tie_high;
  wire tie_low;
  wire clk_branch;
  wire clk_leaf;
  wire clk_gated;
  wire [5:0] chain0;
  wire [2:0] chain1;

  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_tielo u_tie_low (.L_LO(tie_low));

  sg13g2_buf_4 u_clk_branch (.A(clk_dsp), .X(clk_branch));
  sg13g2_buf_2 u_clk_leaf (.A(clk_branch), .X(clk_leaf));
  sg13g2_slgcp_1 u_clk_gate (.CLK(clk_dsp), .GATE(tie_low), .SCE(scan_en), .GCLK(clk_gated));

  sg13g2_sdfrbpq_1 u_a0 (.CLK(clk_dsp),   .D(tie_low), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[0]));
  sg13g2_sdfrbpq_1 u_a1 (.CLK(clk_leaf),  .D(tie_low), .SCD(chain0[0]),  .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[1]));
  sg13g2_sdfrbpq_1 u_a2 (.CLK(clk_dsp),   .D(tie_low), .SCD(chain0[1]),  .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[2]));
  sg13g2_sdfrbpq_1 u_a3 (.CLK(clk_leaf),  .D(tie_low), .SCD(tie_low),    .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[3]));
  sg13g2_sdfrbpq_1 u_a4 (.CLK(clk_gated), .D(tie_low), .SCD(chain0[3]),  .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[4]));
  sg13g2_sdfrbpq_1 u_a5 (.CLK(clk_leaf),  .D(tie_low), .SCD(chain0[4]),  .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[5]));
  sg13g2_buf_1 u_out0 (.A(chain0[5]), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 u_b0 (.CLK(clk_leaf),  .D(tie_low), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain1[0]));
  sg13g2_sdfrbpq_1 u_b1 (.CLK(clk_dsp),   .D(tie_low), .SCD(chain1[0]),  .SCE(scan_en), .RESET_B(rst_n), .Q(chain1[1]));
  sg13g2_sdfrbpq_1 u_b2 (.CLK(clk_leaf),  .D(tie_low), .SCD(chain1[1]),  .SCE(scan_en), .RESET_B(rst_n), .Q(chain1[2]));
  sg13g2_dllrq_1 u_lockup (.GATE_N(clk_dsp), .D(chain1[2]), .RESET_B(tie_high), .Q(scan_out[1]));
endmodule
