// ----------------------------------------------------------------
// final.v  Small partition netlist with an unclocked register
// ----------------------------------------------------------------
// Bad input of checks/flat_timing.sh: the register u_stuck_q has its clock
// pin tied low, so its data input is an unconstrained endpoint.
module dec_channel (clk_dsp, rst_n, mod_data, dec_phase, chan_en, chan_mute, tbl_wr, tbl_rd, tbl_branch,
                    tbl_field, tbl_addr, tbl_wdata, tbl_rdata, tbl_rvalid, smp_data, smp_valid, sat_event,
                    scan_en, scan_mode, scan_in, scan_out);
  input         clk_dsp;
  input         rst_n;
  input  [11:0] mod_data;
  input         dec_phase;
  input         chan_en;
  input         chan_mute;
  input         tbl_wr;
  input         tbl_rd;
  input  [1:0]  tbl_branch;
  input  [1:0]  tbl_field;
  input  [7:0]  tbl_addr;
  input  [15:0] tbl_wdata;
  output [15:0] tbl_rdata;
  output        tbl_rvalid;
  output [15:0] smp_data;
  output        smp_valid;
  output        sat_event;
  input         scan_en;
  input         scan_mode;
  input  [1:0]  scan_in;
  output [1:0]  scan_out;

  wire tie_high;
  wire tie_low;
  wire data_late;
  wire stuck;

  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_tielo u_tie_low (.L_LO(tie_low));
  sg13g2_dlygate4sd3_1 u_hold (.A(mod_data[1]), .X(data_late));
  sg13g2_dfrbpq_1 u_stuck_q (.CLK(tie_low), .D(data_late), .RESET_B(tie_high), .Q(stuck));
endmodule
