// ----------------------------------------------------------------
// macro_bank_bad.v  Netlist that the macro check must reject
// ----------------------------------------------------------------
// Three banks of seven macros (21, above the limit of 20), one of them
// of the withdrawn 512x64 shape.

module table_bank (clk);
  input clk;
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro0 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro1 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro2 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro3 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro4 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro5 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro6 (.A_CLK(clk));
endmodule

module wide_bank (clk);
  input clk;
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro0 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro1 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro2 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro3 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro4 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro5 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro6 (.A_CLK(clk));
endmodule

module macro_bank_bad (clk);
  input clk;
  table_bank u_bank0 (.clk(clk));
  table_bank u_bank1 (.clk(clk));
  wide_bank  u_bank2 (.clk(clk));
endmodule
