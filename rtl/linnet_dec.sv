// ----------------------------------------------------------------
// linnet_dec.sv  Four-channel sigma-delta decimator, top level
// ----------------------------------------------------------------
module linnet_dec (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // Modulators
  input  logic [11:0] mod0_data,
  input  logic [11:0] mod1_data,
  input  logic [11:0] mod2_data,
  input  logic [11:0] mod3_data,

  // Fabric streams
  input  logic [31:0] fab_in_data,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  output logic [63:0] fab_out_data,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,
  output logic        fab_out_reply,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains 8 and 9 belong to the top and are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out,

  // Memory test
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  input  logic [3:0]  bist_data,
  output logic [15:0] bist_fail
);

  assign scan_out[9:8] = '0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  logic dsp_rst_n;
  // fab_rst_n also enters the crossing reset as data
  /* verilator lint_off SYNCASYNCNET */
  logic fab_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  // dsp_xrst_n sets the phase register asynchronously and resets the
  // other clk_dsp registers synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic dsp_xrst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic dsp_xclr_n;
  logic fab_xrst_n;
  logic [3:0] chan_rst_n;

  rst_ctrl u_rst_ctrl (
    .clk_dsp    (clk_dsp),
    .clk_fab    (clk_fab),
    .rst_dsp_n  (rst_dsp_n),
    .rst_fab_n  (rst_fab_n),
    .scan_mode  (scan_mode),
    .dsp_rst_n  (dsp_rst_n),
    .chan_rst_n (chan_rst_n),
    .fab_rst_n  (fab_rst_n),
    .dsp_xrst_n (dsp_xrst_n),
    .dsp_xclr_n (dsp_xclr_n),
    .fab_xrst_n (fab_xrst_n)
  );

  // ----------------------------------------------------------------
  // Memory test, clk_dsp
  // ----------------------------------------------------------------
  logic        test_en;
  logic        test_wen;
  logic        test_ren;
  logic        test_clear;
  logic [7:0]  test_addr;
  logic [3:0]  test_data;
  logic        test_mode;
  logic        test_mode_fab;
  logic [15:0] chan_fail;

  bist_ctrl u_bist_ctrl (
    .clk_dsp    (clk_dsp),
    .dsp_rst_n  (dsp_rst_n),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .chan_fail  (chan_fail),
    .test_en    (test_en),
    .test_wen   (test_wen),
    .test_ren   (test_ren),
    .test_clear (test_clear),
    .test_addr  (test_addr),
    .test_data  (test_data),
    .test_mode  (test_mode),
    .bist_fail  (bist_fail)
  );

  cdc_sync u_test_mode_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (test_mode),
    .q     (test_mode_fab)
  );

  // ----------------------------------------------------------------
  // Configuration, clk_fab
  // ----------------------------------------------------------------
  logic [3:0]  ctrl_en;
  logic [3:0]  ctrl_mute;
  logic [7:0]  status;
  logic        ctrl_write;
  logic [7:0]  status_clear;
  logic [6:0]  status_set;
  logic        cmd_idle;
  logic        cmd_done;
  logic        cmd_refused;
  logic [15:0] cmd_resp;
  logic        cmd_load;
  logic        cmd_send;
  logic        cmd_ctrl;
  logic        cmd_stat_rd;
  logic        cmd_stat_clr;
  logic        cmd_tbl_wr;
  logic        cmd_tbl_rd;
  logic [3:0]  cmd_sel;
  logic [1:0]  cmd_branch;
  logic [1:0]  cmd_field;
  logic [7:0]  cmd_addr;
  logic [63:0] cmd_data;
  logic        reply_take;
  logic        reply_full;
  logic [63:0] reply_beat;

  cfg_parser u_cfg_parser (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .fab_xrst_n   (fab_xrst_n),
    .fab_in_data  (fab_in_data),
    .fab_in_valid (fab_in_valid),
    .fab_in_ready (fab_in_ready),
    .ctrl_en      (ctrl_en),
    .ctrl_mute    (ctrl_mute),
    .status       (status),
    .ctrl_write   (ctrl_write),
    .status_clear (status_clear),
    .status_set   (status_set),
    .cmd_idle     (cmd_idle),
    .cmd_done     (cmd_done),
    .cmd_refused  (cmd_refused),
    .cmd_resp     (cmd_resp),
    .cmd_load     (cmd_load),
    .cmd_send     (cmd_send),
    .cmd_ctrl     (cmd_ctrl),
    .cmd_stat_rd  (cmd_stat_rd),
    .cmd_stat_clr (cmd_stat_clr),
    .cmd_tbl_wr   (cmd_tbl_wr),
    .cmd_tbl_rd   (cmd_tbl_rd),
    .cmd_sel      (cmd_sel),
    .cmd_branch   (cmd_branch),
    .cmd_field    (cmd_field),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .reply_take   (reply_take),
    .reply_full   (reply_full),
    .reply_beat   (reply_beat)
  );

  cfg_regs u_cfg_regs (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .ctrl_write   (ctrl_write),
    .write_en     (fab_in_data[3:0]),
    .write_mute   (fab_in_data[11:8]),
    .status_clear (status_clear),
    .status_set   (status_set),
    .test_mode    (test_mode_fab),
    .ctrl_en      (ctrl_en),
    .ctrl_mute    (ctrl_mute),
    .status       (status)
  );

  // ----------------------------------------------------------------
  // Command handshake
  // ----------------------------------------------------------------
  logic        op_start;
  logic        op_ctrl;
  logic        op_stat_rd;
  logic        op_stat_clr;
  logic        op_tbl_wr;
  logic        op_tbl_rd;
  logic [3:0]  op_sel;
  logic [1:0]  op_branch;
  logic [1:0]  op_field;
  logic [7:0]  op_addr;
  logic [63:0] op_data;
  logic        op_done;
  logic        op_refused;
  logic [15:0] op_resp;

  cfg_cdc u_cfg_cdc (
    .clk_fab      (clk_fab),
    .fab_xrst_n   (fab_xrst_n),
    .cmd_load     (cmd_load),
    .cmd_send     (cmd_send),
    .cmd_ctrl     (cmd_ctrl),
    .cmd_stat_rd  (cmd_stat_rd),
    .cmd_stat_clr (cmd_stat_clr),
    .cmd_tbl_wr   (cmd_tbl_wr),
    .cmd_tbl_rd   (cmd_tbl_rd),
    .cmd_sel      (cmd_sel),
    .cmd_branch   (cmd_branch),
    .cmd_field    (cmd_field),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .ctrl_en      (ctrl_en),
    .ctrl_mute    (ctrl_mute),
    .test_mode    (test_mode_fab),
    .cmd_idle     (cmd_idle),
    .cmd_done     (cmd_done),
    .cmd_refused  (cmd_refused),
    .cmd_resp     (cmd_resp),
    .clk_dsp      (clk_dsp),
    .dsp_xrst_n   (dsp_xrst_n),
    .dsp_xclr_n   (dsp_xclr_n),
    .op_done      (op_done),
    .op_refused   (op_refused),
    .op_resp      (op_resp),
    .op_start     (op_start),
    .op_ctrl      (op_ctrl),
    .op_stat_rd   (op_stat_rd),
    .op_stat_clr  (op_stat_clr),
    .op_tbl_wr    (op_tbl_wr),
    .op_tbl_rd    (op_tbl_rd),
    .op_sel       (op_sel),
    .op_branch    (op_branch),
    .op_field     (op_field),
    .op_addr      (op_addr),
    .op_data      (op_data)
  );

  // ----------------------------------------------------------------
  // Channel control, clk_dsp
  // ----------------------------------------------------------------
  logic [3:0][15:0] smp_data;
  logic [3:0]       sat_event;
  logic [3:0][15:0] tbl_rdata;
  logic [3:0]       tbl_rvalid;
  logic             dec_phase;
  logic [3:0]       chan_en;
  logic [3:0]       chan_mute;
  logic [3:0]       tbl_wr;
  logic [3:0]       tbl_rd;
  logic [1:0]       tbl_branch;
  logic [1:0]       tbl_field;
  logic [7:0]       tbl_addr;
  logic [15:0]      tbl_wdata;
  logic             fifo_full;
  logic             fifo_wr;
  logic [3:0][15:0] fifo_wdata;

  dsp_ctrl u_dsp_ctrl (
    .clk_dsp     (clk_dsp),
    .dsp_rst_n   (dsp_rst_n),
    .dsp_xrst_n  (dsp_xrst_n),
    .op_start    (op_start),
    .op_ctrl     (op_ctrl),
    .op_stat_rd  (op_stat_rd),
    .op_stat_clr (op_stat_clr),
    .op_tbl_wr   (op_tbl_wr),
    .op_tbl_rd   (op_tbl_rd),
    .op_sel      (op_sel),
    .op_branch   (op_branch),
    .op_field    (op_field),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .op_done     (op_done),
    .op_refused  (op_refused),
    .op_resp     (op_resp),
    .test_en     (test_en),
    .test_mode   (test_mode),
    .smp_data    (smp_data),
    .sat_event   (sat_event),
    .tbl_rdata   (tbl_rdata),
    .tbl_rvalid  (tbl_rvalid),
    .dec_phase   (dec_phase),
    .chan_en     (chan_en),
    .chan_mute   (chan_mute),
    .tbl_wr      (tbl_wr),
    .tbl_rd      (tbl_rd),
    .tbl_branch  (tbl_branch),
    .tbl_field   (tbl_field),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .fifo_full   (fifo_full),
    .fifo_wr     (fifo_wr),
    .fifo_wdata  (fifo_wdata)
  );

  // ----------------------------------------------------------------
  // Channel partitions
  // ----------------------------------------------------------------
  // The FIFO write strobe comes from dsp_ctrl, so smp_valid is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] smp_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  dec_channel u_chan0 (
    .clk_dsp    (clk_dsp),
    .rst_n      (chan_rst_n[0]),
    .mod_data   (mod0_data),
    .dec_phase  (dec_phase),
    .chan_en    (chan_en[0]),
    .chan_mute  (chan_mute[0]),
    .tbl_wr     (tbl_wr[0]),
    .tbl_rd     (tbl_rd[0]),
    .tbl_branch (tbl_branch),
    .tbl_field  (tbl_field),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[0]),
    .tbl_rvalid (tbl_rvalid[0]),
    .smp_data   (smp_data[0]),
    .smp_valid  (smp_valid[0]),
    .sat_event  (sat_event[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .bist_en    (test_en),
    .bist_wen   (test_wen),
    .bist_ren   (test_ren),
    .bist_clear (test_clear),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_fail  (chan_fail[3:0]),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  dec_channel u_chan1 (
    .clk_dsp    (clk_dsp),
    .rst_n      (chan_rst_n[1]),
    .mod_data   (mod1_data),
    .dec_phase  (dec_phase),
    .chan_en    (chan_en[1]),
    .chan_mute  (chan_mute[1]),
    .tbl_wr     (tbl_wr[1]),
    .tbl_rd     (tbl_rd[1]),
    .tbl_branch (tbl_branch),
    .tbl_field  (tbl_field),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[1]),
    .tbl_rvalid (tbl_rvalid[1]),
    .smp_data   (smp_data[1]),
    .smp_valid  (smp_valid[1]),
    .sat_event  (sat_event[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .bist_en    (test_en),
    .bist_wen   (test_wen),
    .bist_ren   (test_ren),
    .bist_clear (test_clear),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_fail  (chan_fail[7:4]),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  dec_channel u_chan2 (
    .clk_dsp    (clk_dsp),
    .rst_n      (chan_rst_n[2]),
    .mod_data   (mod2_data),
    .dec_phase  (dec_phase),
    .chan_en    (chan_en[2]),
    .chan_mute  (chan_mute[2]),
    .tbl_wr     (tbl_wr[2]),
    .tbl_rd     (tbl_rd[2]),
    .tbl_branch (tbl_branch),
    .tbl_field  (tbl_field),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[2]),
    .tbl_rvalid (tbl_rvalid[2]),
    .smp_data   (smp_data[2]),
    .smp_valid  (smp_valid[2]),
    .sat_event  (sat_event[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .bist_en    (test_en),
    .bist_wen   (test_wen),
    .bist_ren   (test_ren),
    .bist_clear (test_clear),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_fail  (chan_fail[11:8]),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  dec_channel u_chan3 (
    .clk_dsp    (clk_dsp),
    .rst_n      (chan_rst_n[3]),
    .mod_data   (mod3_data),
    .dec_phase  (dec_phase),
    .chan_en    (chan_en[3]),
    .chan_mute  (chan_mute[3]),
    .tbl_wr     (tbl_wr[3]),
    .tbl_rd     (tbl_rd[3]),
    .tbl_branch (tbl_branch),
    .tbl_field  (tbl_field),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[3]),
    .tbl_rvalid (tbl_rvalid[3]),
    .smp_data   (smp_data[3]),
    .smp_valid  (smp_valid[3]),
    .sat_event  (sat_event[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .bist_en    (test_en),
    .bist_wen   (test_wen),
    .bist_ren   (test_ren),
    .bist_clear (test_clear),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .bist_fail  (chan_fail[15:12]),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // ----------------------------------------------------------------
  // Sample FIFOs
  // ----------------------------------------------------------------
  logic             fifo_empty;
  logic             fifo_rd;
  logic [3:0]       fifo_rd_addr;
  logic [3:0][15:0] fifo_data;

  smp_fifo_ctrl u_fifo_ctrl (
    .clk_dsp    (clk_dsp),
    .dsp_xclr_n (dsp_xclr_n),
    .wr_en      (fifo_wr),
    .wr_full    (fifo_full),
    .clk_fab    (clk_fab),
    .fab_xrst_n (fab_xrst_n),
    .rd_en      (fifo_rd),
    .rd_empty   (fifo_empty),
    .rd_addr    (fifo_rd_addr)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_fifo
    smp_fifo u_fifo (
      .clk_dsp    (clk_dsp),
      .dsp_xclr_n (dsp_xclr_n),
      .wr_en      (fifo_wr),
      .wr_data    (fifo_wdata[channel]),
      .rd_addr    (fifo_rd_addr),
      .rd_data    (fifo_data[channel])
    );
  end

  // ----------------------------------------------------------------
  // Outbound stream
  // ----------------------------------------------------------------
  out_framer u_out_framer (
    .clk_fab       (clk_fab),
    .fab_rst_n     (fab_rst_n),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_data),
    .fifo_rd       (fifo_rd),
    .reply_full    (reply_full),
    .reply_beat    (reply_beat),
    .reply_take    (reply_take),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_reply (fab_out_reply),
    .fab_out_ready (fab_out_ready)
  );

endmodule
