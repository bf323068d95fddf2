// ----------------------------------------------------------------
// cfg_parser.sv  Inbound packets, register access and reply slot
// ----------------------------------------------------------------
module cfg_parser (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        fab_xrst_n,

  // Inbound stream
  input  logic [31:0] fab_in_data,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,

  // Registers
  input  logic [3:0]  ctrl_en,
  input  logic [3:0]  ctrl_mute,
  input  logic [7:0]  status,
  output logic        ctrl_write,
  output logic [7:0]  status_clear,
  output logic [6:0]  status_set,

  // Handshake commands
  input  logic        cmd_idle,
  input  logic        cmd_done,
  input  logic        cmd_refused,
  input  logic [15:0] cmd_resp,
  output logic        cmd_load,
  output logic        cmd_send,
  output logic        cmd_ctrl,
  output logic        cmd_stat_rd,
  output logic        cmd_stat_clr,
  output logic        cmd_tbl_wr,
  output logic        cmd_tbl_rd,
  output logic [3:0]  cmd_sel,
  output logic [1:0]  cmd_branch,
  output logic [1:0]  cmd_field,
  output logic [7:0]  cmd_addr,
  output logic [63:0] cmd_data,

  // Reply slot
  input  logic        reply_take,
  output logic        reply_full,
  output logic [63:0] reply_beat
);

  localparam logic [3:0] OP_REG_WRITE = 4'h1;
  localparam logic [3:0] OP_REG_READ  = 4'h2;
  localparam logic [3:0] OP_TBL_LOAD  = 4'h3;
  localparam logic [3:0] OP_TBL_READ  = 4'h4;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_STATUS  = 8'h08;

  localparam logic [3:0] REPLY_REG    = 4'h1;
  localparam logic [3:0] REPLY_TABLE  = 4'h2;
  localparam logic [3:0] REPLY_ERROR  = 4'hF;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_REG_DATA,
    EXPECT_LOAD_LOW,
    EXPECT_LOAD_HIGH
  } state_t;

  state_t      state_q;
  logic [27:0] header_q;
  logic [7:0]  word_count_q;
  logic [7:0]  word_addr_q;
  logic [3:0]  load_mask_q;
  logic [31:0] low_word_q;
  logic        pending_tbl_wr_q;
  logic        pending_tbl_rd_q;
  logic        pending_stat_rd_q;
  logic [3:0]  reply_kind_q;
  logic [31:0] reply_value_q;

  // ----------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------
  // open_q is the empty reply slot, held low through fab_rst_n, so the
  // ready output comes from two registers
  logic accept;
  logic open_q;

  assign fab_in_ready = open_q & cmd_idle;
  assign accept       = fab_in_valid & fab_in_ready;

  // ----------------------------------------------------------------
  // Header decode
  // ----------------------------------------------------------------
  logic [3:0] opcode;
  logic       at_header;
  logic       reg_write_header;
  logic       reg_read_header;
  logic       load_header;
  logic       tbl_read_header;
  logic       bad_opcode;

  assign opcode           = fab_in_data[31:28];
  assign at_header        = state_q == EXPECT_HEADER;
  assign reg_write_header = at_header & (opcode == OP_REG_WRITE);
  assign reg_read_header  = at_header & (opcode == OP_REG_READ);
  assign load_header      = at_header & (opcode == OP_TBL_LOAD);
  assign tbl_read_header  = at_header & (opcode == OP_TBL_READ);
  assign bad_opcode       = at_header & !(reg_write_header | reg_read_header | load_header | tbl_read_header);

  // Register read
  logic read_id;
  logic read_ctrl;
  logic read_status;
  logic read_unmapped;

  assign read_id       = fab_in_data[7:0] == ADDR_ID;
  assign read_ctrl     = fab_in_data[7:0] == ADDR_CTRL;
  assign read_status   = fab_in_data[7:0] == ADDR_STATUS;
  assign read_unmapped = !(read_id | read_ctrl | read_status);

  // Table read
  logic [3:0] read_channel;
  logic       read_muted;

  assign read_channel = 4'b0001 << fab_in_data[27:26];
  assign read_muted   = |(read_channel & ctrl_mute);

  // ----------------------------------------------------------------
  // Data words
  // ----------------------------------------------------------------
  logic at_reg_data;
  logic write_ctrl;
  logic write_status;
  logic write_bad;
  logic load_any;
  logic load_last;

  assign at_reg_data  = state_q == EXPECT_REG_DATA;
  assign write_ctrl   = at_reg_data & (header_q[7:0] == ADDR_CTRL);
  assign write_status = at_reg_data & (header_q[7:0] == ADDR_STATUS);
  assign write_bad    = at_reg_data & !(write_ctrl | write_status);

  // The load mask is taken at the header, because the start of a memory
  // test sets every MUTE bit in the middle of a packet
  assign load_any  = at_header ? |ctrl_mute : |load_mask_q;
  assign load_last = word_count_q == '0;

  assign ctrl_write   = accept & write_ctrl;
  assign status_clear = (accept & write_status) ? fab_in_data[7:0] : '0;

  // ----------------------------------------------------------------
  // Handshake commands
  // ----------------------------------------------------------------
  assign cmd_ctrl     = write_ctrl;
  assign cmd_stat_clr = write_status;
  assign cmd_stat_rd  = reg_read_header & read_status;
  assign cmd_tbl_rd   = tbl_read_header & read_muted;
  assign cmd_tbl_wr   = (state_q == EXPECT_LOAD_HIGH) & load_any;
  assign cmd_send     = accept & (cmd_ctrl | cmd_stat_clr | cmd_stat_rd | cmd_tbl_rd | cmd_tbl_wr);

  // No word is accepted while a command is outstanding, so the handshake
  // may take its payload from every accepted word
  assign cmd_load     = accept;

  assign cmd_sel    = at_header ? read_channel : load_mask_q;
  assign cmd_branch = at_header ? fab_in_data[25:24] : header_q[25:24];
  assign cmd_field  = fab_in_data[23:22];
  assign cmd_addr   = at_header ? fab_in_data[7:0] : word_addr_q;
  assign cmd_data   = {fab_in_data, low_word_q};

  // Completion and cut-off
  logic cut_off;
  logic done_tbl_rd;
  logic done_stat_rd;
  logic refused;

  assign cut_off      = !fab_xrst_n & (pending_tbl_wr_q | pending_tbl_rd_q | pending_stat_rd_q);
  assign done_tbl_rd  = cmd_done & pending_tbl_rd_q;
  assign done_stat_rd = cmd_done & pending_stat_rd_q;
  assign refused      = cmd_done & cmd_refused & (pending_tbl_wr_q | pending_tbl_rd_q);

  // ----------------------------------------------------------------
  // Status events
  // ----------------------------------------------------------------
  assign status_set[0] = accept & bad_opcode;
  assign status_set[1] = accept & ((reg_read_header & read_unmapped) | write_bad);
  assign status_set[2] = accept & tbl_read_header & !read_muted;
  assign status_set[3] = accept & load_header & !load_any;
  assign status_set[4] = cut_off & pending_tbl_wr_q;
  assign status_set[5] = cut_off & (pending_tbl_rd_q | pending_stat_rd_q);
  assign status_set[6] = refused;

  // ----------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state_q      <= EXPECT_HEADER;
      header_q     <= '0;
      word_count_q <= '0;
      word_addr_q  <= '0;
      load_mask_q  <= '0;
      low_word_q   <= '0;
    end else if (accept) begin
      case (state_q)
        EXPECT_HEADER: begin
          header_q     <= fab_in_data[27:0];
          word_count_q <= fab_in_data[23:16];
          word_addr_q  <= fab_in_data[7:0];
          load_mask_q  <= ctrl_mute;
          if (reg_write_header) begin
            state_q <= EXPECT_REG_DATA;
          end else if (load_header) begin
            state_q <= EXPECT_LOAD_LOW;
          end
        end
        EXPECT_REG_DATA: begin
          state_q <= EXPECT_HEADER;
        end
        EXPECT_LOAD_LOW: begin
          low_word_q <= fab_in_data;
          state_q    <= EXPECT_LOAD_HIGH;
        end
        EXPECT_LOAD_HIGH: begin
          word_addr_q  <= word_addr_q + 8'd1;
          word_count_q <= word_count_q - 8'd1;
          if (load_last) begin
            state_q <= EXPECT_HEADER;
          end else begin
            state_q <= EXPECT_LOAD_LOW;
          end
        end
        default: begin
          state_q <= EXPECT_HEADER;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Outstanding command
  // ----------------------------------------------------------------
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      pending_tbl_wr_q  <= 1'b0;
      pending_tbl_rd_q  <= 1'b0;
      pending_stat_rd_q <= 1'b0;
    end else if (cmd_send) begin
      pending_tbl_wr_q  <= cmd_tbl_wr;
      pending_tbl_rd_q  <= cmd_tbl_rd;
      pending_stat_rd_q <= cmd_stat_rd;
    end else if (cut_off | cmd_done) begin
      pending_tbl_wr_q  <= 1'b0;
      pending_tbl_rd_q  <= 1'b0;
      pending_stat_rd_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Reply slot
  // ----------------------------------------------------------------
  // The slot is empty whenever a header is accepted, so header_q doubles as
  // the request field of the reply, and kind and value may be loaded at
  // every header.
  logic reply_header;
  logic reply_register;
  logic reply_error;
  logic reply_cut_off;
  logic reply_load;

  assign reply_header   = accept & at_header;
  assign reply_register = reg_read_header & (read_id | read_ctrl);
  assign reply_error    = (reg_read_header & read_unmapped) | (tbl_read_header & !read_muted);
  assign reply_cut_off  = cut_off & (pending_tbl_rd_q | pending_stat_rd_q);
  assign reply_load     = (reply_header & (reply_register | reply_error)) | reply_cut_off | done_tbl_rd | done_stat_rd;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      reply_kind_q  <= '0;
      reply_value_q <= '0;
    end else if (reply_header) begin
      reply_kind_q  <= reply_register ? REPLY_REG : REPLY_ERROR;
      reply_value_q <= !reply_register ? '0 : read_id ? dec_pkg::ID_VALUE : {20'd0, ctrl_mute, 4'd0, ctrl_en};
    end else if (reply_cut_off | (done_tbl_rd & cmd_refused)) begin
      reply_kind_q  <= REPLY_ERROR;
      reply_value_q <= '0;
    end else if (done_tbl_rd) begin
      reply_kind_q  <= REPLY_TABLE;
      reply_value_q <= {16'd0, cmd_resp};
    end else if (done_stat_rd) begin
      reply_kind_q  <= REPLY_REG;
      reply_value_q <= {16'd0, cmd_resp[15:8], status};
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      reply_full <= 1'b0;
      open_q     <= 1'b0;
    end else if (reply_load) begin
      reply_full <= 1'b1;
      open_q     <= 1'b0;
    end else if (reply_take) begin
      reply_full <= 1'b0;
      open_q     <= 1'b1;
    end else begin
      open_q     <= !reply_full;
    end
  end

  assign reply_beat = {reply_kind_q, header_q, reply_value_q};

endmodule
