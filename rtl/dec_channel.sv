// ----------------------------------------------------------------
// dec_channel.sv  Channel partition, DA FIR and halfband
// ----------------------------------------------------------------
module dec_channel (
  input  logic        clk_dsp,
  // rst_n clears the datapath asynchronously and the registers in front of
  // the macros synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [11:0] mod_data,
  input  logic        dec_phase,
  input  logic        chan_en,
  input  logic        chan_mute,
  input  logic        tbl_wr,
  input  logic        tbl_rd,
  input  logic [1:0]  tbl_branch,
  input  logic [1:0]  tbl_field,
  input  logic [7:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic [15:0] tbl_rdata,
  output logic        tbl_rvalid,
  output logic [15:0] smp_data,
  output logic        smp_valid,
  output logic        sat_event,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_clear,
  input  logic [7:0]  bist_addr,
  input  logic [3:0]  bist_data,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Datapath clock
  // ----------------------------------------------------------------
  // The gate also opens while rst_n is low, so the synchronous reset of the
  // port register and history acts on a disabled channel.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = chan_en || !rst_n;

  dec_clock_gate u_clock_gate (
    .clk         (clk_dsp),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------
  // Stages 0 and 1: capture, history and fold
  // ----------------------------------------------------------------
  logic [3:0][7:0] datapath_address;
  logic [3:0]      fold;

  dec_input_capture u_input_capture (
    .gated_clk (gated_clk),
    .rst_n     (rst_n),
    .mod_data  (mod_data),
    .address   (datapath_address),
    .fold      (fold)
  );

  // ----------------------------------------------------------------
  // Table port
  // ----------------------------------------------------------------
  logic [3:0]       macro_select;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [63:0]      macro_write_data;
  logic [63:0]      macro_write_mask;
  logic [3:0][63:0] read_data;
  logic [3:0][63:0] read_data_q;
  logic [3:0]       fold_q;

  // ----------------------------------------------------------------
  // Memory test command
  // ----------------------------------------------------------------
  logic       test_en;
  logic       test_wen;
  logic       test_ren;
  logic       test_clear;
  logic [7:0] test_addr;
  logic [3:0] test_data;

  dec_bist_port u_bist_port (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .test_en    (test_en),
    .test_wen   (test_wen),
    .test_ren   (test_ren),
    .test_clear (test_clear),
    .test_addr  (test_addr),
    .test_data  (test_data)
  );

  // Band 0 drives M0 and M1, band 1 drives M2 and M3
  logic [1:0]       band_func_allow;
  logic [1:0]       band_bist_en;
  logic [1:0]       band_bist_select;
  logic [1:0]       band_bist_write;
  logic [1:0]       band_bist_read;
  logic [1:0][7:0]  band_bist_address;
  logic [1:0][63:0] band_bist_data;
  logic [3:0]       func_allow;

  for (genvar band = 0; band < 2; band++) begin : g_band
    dec_bist_band u_bist_band (
      .clk                (clk_dsp),
      .rst_n              (rst_n),
      .test_en            (test_en),
      .test_wen           (test_wen),
      .test_ren           (test_ren),
      .test_clear         (test_clear),
      .test_addr          (test_addr),
      .test_data          (test_data),
      .read_data_q        (read_data_q[2 * band +: 2]),
      .func_allow         (band_func_allow[band]),
      .macro_bist_en      (band_bist_en[band]),
      .macro_bist_select  (band_bist_select[band]),
      .macro_bist_write   (band_bist_write[band]),
      .macro_bist_read    (band_bist_read[band]),
      .macro_bist_address (band_bist_address[band]),
      .macro_bist_data    (band_bist_data[band]),
      .bist_fail          (bist_fail[2 * band +: 2])
    );

    assign func_allow[2 * band +: 2] = {2{band_func_allow[band]}};
  end

  dec_table_port u_table_port (
    .clk              (clk_dsp),
    .rst_n            (rst_n),
    .chan_en          (chan_en),
    .func_allow       (func_allow),
    .tbl_wr           (tbl_wr),
    .tbl_rd           (tbl_rd),
    .tbl_branch       (tbl_branch),
    .tbl_field        (tbl_field),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .datapath_address (datapath_address),
    .read_data_q      (read_data_q),
    .macro_select     (macro_select),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (macro_write_data),
    .macro_write_mask (macro_write_mask),
    .tbl_rdata        (tbl_rdata),
    .tbl_rvalid       (tbl_rvalid)
  );

  // ----------------------------------------------------------------
  // Stage 2: tables and read registers
  // ----------------------------------------------------------------
  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    dec_table_sram u_table (
      .clk          (clk_dsp),
      .select       (macro_select[branch]),
      .write        (macro_write[branch]),
      .address      (macro_address[branch]),
      .write_data   (macro_write_data),
      .write_mask   (macro_write_mask),
      .bist_en      (band_bist_en[branch / 2]),
      .bist_select  (band_bist_select[branch / 2]),
      .bist_write   (band_bist_write[branch / 2]),
      .bist_read    (band_bist_read[branch / 2]),
      .bist_address (band_bist_address[branch / 2]),
      .bist_data    (band_bist_data[branch / 2]),
      .read_data    (read_data[branch])
    );

    dec_read_register u_read_register (
      .clk         (clk_dsp),
      .rst_n       (rst_n),
      .read_data   (read_data[branch]),
      .fold        (fold[branch]),
      .read_data_q (read_data_q[branch]),
      .fold_q      (fold_q[branch])
    );
  end

  // ----------------------------------------------------------------
  // Stages 3 and 4: group sums
  // ----------------------------------------------------------------
  logic [3:0][18:0] group_sum;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0][15:0] field;

    for (genvar branch = 0; branch < 4; branch++) begin : g_field
      assign field[branch] = read_data_q[branch][16 * group +: 16];
    end

    dec_group_sum u_group_sum (
      .gated_clk (gated_clk),
      .rst_n     (rst_n),
      .field     (field),
      .fold      (fold_q),
      .group_sum (group_sum[group])
    );
  end

  // ----------------------------------------------------------------
  // Stage 5: transposed chain
  // ----------------------------------------------------------------
  logic [20:0] y1;

  dec_chain u_chain (
    .gated_clk (gated_clk),
    .rst_n     (rst_n),
    .group_sum (group_sum),
    .y1        (y1)
  );

  // ----------------------------------------------------------------
  // Stages 6 to 9: halfband
  // ----------------------------------------------------------------
  logic [38:0] y2;

  dec_halfband u_halfband (
    .gated_clk (gated_clk),
    .rst_n     (rst_n),
    .y1        (y1),
    .y2        (y2)
  );

  // ----------------------------------------------------------------
  // Stage 10: round and saturate
  // ----------------------------------------------------------------
  dec_round_sat u_round_sat (
    .clk       (clk_dsp),
    .gated_clk (gated_clk),
    .rst_n     (rst_n),
    .chan_en   (chan_en),
    .chan_mute (chan_mute),
    .dec_phase (dec_phase),
    .y2        (y2),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .sat_event (sat_event)
  );

endmodule
