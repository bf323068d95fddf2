// ----------------------------------------------------------------
// dsp_ctrl.sv  Decimation phase, FIFO writes and table commands
// ----------------------------------------------------------------
module dsp_ctrl (
  input  logic             clk_dsp,
  input  logic             dsp_rst_n,
  input  logic             dsp_xrst_n,

  // Handshake
  input  logic             op_start,
  input  logic             op_ctrl,
  input  logic             op_stat_rd,
  input  logic             op_stat_clr,
  input  logic             op_tbl_wr,
  input  logic             op_tbl_rd,
  input  logic [3:0]       op_sel,
  input  logic [1:0]       op_branch,
  input  logic [1:0]       op_field,
  input  logic [7:0]       op_addr,
  input  logic [63:0]      op_data,
  output logic             op_done,
  output logic             op_refused,
  output logic [15:0]      op_resp,

  // Memory test
  input  logic             test_en,
  input  logic             test_mode,

  // Channel partitions
  input  logic [3:0][15:0] smp_data,
  input  logic [3:0]       sat_event,
  input  logic [3:0][15:0] tbl_rdata,
  input  logic [3:0]       tbl_rvalid,
  output logic             dec_phase,
  output logic [3:0]       chan_en,
  output logic [3:0]       chan_mute,
  output logic [3:0]       tbl_wr,
  output logic [3:0]       tbl_rd,
  output logic [1:0]       tbl_branch,
  output logic [1:0]       tbl_field,
  output logic [7:0]       tbl_addr,
  output logic [15:0]      tbl_wdata,

  // Sample FIFOs
  input  logic             fifo_full,
  output logic             fifo_wr,
  output logic [3:0][15:0] fifo_wdata
);

  localparam int SETTLE_BITS = $clog2(dec_pkg::ZERO_COUNT + 1);

  // ----------------------------------------------------------------
  // Decimation phase
  // ----------------------------------------------------------------
  // dec_phase is high from the release edge X, so smp_valid is high in the
  // cycles that end at X+2, X+4 and on, which are the FIFO write edges. Its
  // reset is asynchronous, so no write follows the edge at which dsp_xrst_n
  // falls and the reset net stays off the FIFO write path.
  logic write_edge;

  always_ff @(posedge clk_dsp or negedge dsp_xrst_n) begin
    if (!dsp_xrst_n) begin
      dec_phase <= 1'b1;
    end else begin
      dec_phase <= !dec_phase;
    end
  end

  assign write_edge = !dec_phase;

  // ----------------------------------------------------------------
  // Enable and mute copies
  // ----------------------------------------------------------------
  // The memory test overwrites the tables, so every mute bit is set while
  // the macros are in test mode, whatever CTRL writes
  logic       busy;
  logic       ctrl_update;
  logic [3:0] new_en;
  logic [3:0] new_mute;
  logic [3:0] turned_on;

  assign busy        = test_en | test_mode;
  assign ctrl_update = op_start & op_ctrl;
  // Register data of CTRL and STATUS writes sits in the upper word
  assign new_en      = op_data[35:32];
  assign new_mute    = op_data[43:40] | {4{busy}};
  assign turned_on   = new_en & ~new_mute & ~(chan_en & ~chan_mute);

  always_ff @(posedge clk_dsp) begin
    if (!dsp_xrst_n) begin
      chan_en   <= 4'h0;
      chan_mute <= 4'hF;
    end else if (ctrl_update) begin
      chan_en   <= new_en;
      chan_mute <= new_mute;
    end else if (busy) begin
      chan_mute <= 4'hF;
    end
  end

  // ----------------------------------------------------------------
  // Settle counts and live channels
  // ----------------------------------------------------------------
  logic [3:0] live;

  for (genvar channel = 0; channel < 4; channel++) begin : g_settle
    logic [SETTLE_BITS-1:0] settle_q;

    always_ff @(posedge clk_dsp) begin
      if (!dsp_xrst_n) begin
        settle_q <= '0;
      end else if (ctrl_update & turned_on[channel]) begin
        settle_q <= SETTLE_BITS'(dec_pkg::ZERO_COUNT);
      end else if (write_edge & (settle_q != '0)) begin
        settle_q <= settle_q - 1'b1;
      end
    end

    assign live[channel]       = chan_en[channel] & !chan_mute[channel] & (settle_q == '0);
    assign fifo_wdata[channel] = live[channel] ? smp_data[channel] : '0;
  end

  // ----------------------------------------------------------------
  // FIFO write
  // ----------------------------------------------------------------
  assign fifo_wr = write_edge & !fifo_full;

  // ----------------------------------------------------------------
  // Status bits 15:8
  // ----------------------------------------------------------------
  logic       overflow_q;
  logic [3:0] sat_q;
  logic       clear;
  logic       overflow_clear;
  logic [3:0] sat_clear;

  assign clear          = op_start & op_stat_clr;
  assign overflow_clear = clear & op_data[40];
  assign sat_clear      = {4{clear}} & op_data[47:44];

  always_ff @(posedge clk_dsp) begin
    if (!dsp_xrst_n) begin
      overflow_q <= 1'b0;
      sat_q      <= '0;
    end else begin
      overflow_q <= (overflow_q & !overflow_clear) | (write_edge & fifo_full);
      sat_q      <= (sat_q & ~sat_clear) | ({4{write_edge}} & live & sat_event);
    end
  end

  // ----------------------------------------------------------------
  // Table command sequencer
  // ----------------------------------------------------------------
  // A table write drives field g at D+g, so tbl_wr stays high for four
  // cycles. A table read pulses tbl_rd and waits for the partition's data.
  // The sequencer also follows dsp_rst_n, which resets the partitions one
  // edge before dsp_xrst_n falls, so a write is acknowledged only when the
  // partitions have taken all four fields.
  logic       sequencer_run;
  logic       table_op;
  logic       refuse;
  logic       accept_wr;
  logic       accept_rd;
  logic       write_active;
  logic       write_done;
  logic       read_active_q;
  logic       read_done;
  logic       refused_q;
  logic [1:0] next_field;

  // A table command is refused while the macros are in test mode, and one
  // in progress when test mode starts is reported as refused
  assign sequencer_run = dsp_rst_n & dsp_xrst_n;
  assign table_op      = op_start & (op_tbl_wr | op_tbl_rd);
  assign refuse        = table_op & busy;
  assign accept_wr     = op_start & op_tbl_wr & !busy;
  assign accept_rd     = op_start & op_tbl_rd & !busy;
  assign write_active  = |tbl_wr;
  assign next_field    = tbl_field + 2'd1;

  always_ff @(posedge clk_dsp) begin
    if (!sequencer_run) begin
      tbl_wr        <= '0;
      tbl_rd        <= '0;
      tbl_branch    <= '0;
      tbl_field     <= '0;
      tbl_addr      <= '0;
      tbl_wdata     <= '0;
      read_active_q <= 1'b0;
      refused_q     <= 1'b0;
    end else begin
      tbl_rd <= accept_rd ? op_sel : '0;

      if (accept_wr | accept_rd) begin
        tbl_branch <= op_branch;
        tbl_addr   <= op_addr;
      end

      if (accept_wr) begin
        tbl_wr    <= op_sel;
        tbl_field <= 2'd0;
        tbl_wdata <= op_data[15:0];
      end else if (accept_rd) begin
        tbl_field <= op_field;
      end else if (write_active) begin
        if (tbl_field == 2'd3) begin
          tbl_wr <= '0;
        end else begin
          tbl_field <= next_field;
          tbl_wdata <= op_data[16 * next_field +: 16];
        end
      end

      if (accept_rd) begin
        read_active_q <= 1'b1;
      end else if (read_done) begin
        read_active_q <= 1'b0;
      end

      if (accept_wr | accept_rd | write_done | read_done) begin
        refused_q <= 1'b0;
      end else if (busy & (write_active | read_active_q)) begin
        refused_q <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Completion and response
  // ----------------------------------------------------------------
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    for (int channel = 0; channel < 4; channel++) begin
      read_data = read_data | (op_sel[channel] ? tbl_rdata[channel] : '0);
    end
  end

  assign write_done = sequencer_run & write_active & (tbl_field == 2'd3);
  assign read_done  = sequencer_run & read_active_q & |(tbl_rvalid & op_sel);
  assign op_done    = (op_start & (op_ctrl | op_stat_rd | op_stat_clr)) | refuse | write_done | read_done;
  assign op_refused = refuse | ((write_done | read_done) & (refused_q | busy));
  assign op_resp    = read_active_q ? read_data : {sat_q, 3'd0, overflow_q, 8'd0};

endmodule
