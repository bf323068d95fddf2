// ----------------------------------------------------------------
// dec_table_port.sv  Table write, readback and macro selects
// ----------------------------------------------------------------
module dec_table_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             chan_en,
  input  logic [3:0]       func_allow,
  input  logic             tbl_wr,
  input  logic             tbl_rd,
  input  logic [1:0]       tbl_branch,
  input  logic [1:0]       tbl_field,
  input  logic [7:0]       tbl_addr,
  input  logic [15:0]      tbl_wdata,
  input  logic [3:0][7:0]  datapath_address,
  input  logic [3:0][63:0] read_data_q,
  output logic [3:0]       macro_select,
  output logic [3:0]       macro_write,
  output logic [3:0][7:0]  macro_address,
  output logic [63:0]      macro_write_data,
  output logic [63:0]      macro_write_mask,
  output logic [15:0]      tbl_rdata,
  output logic             tbl_rvalid
);

  // ----------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------
  // Everything here drives macro pins or follows a table command, so every
  // reset is synchronous and never moves a macro input inside a cycle.
  logic [3:0]  access_next;
  logic [3:0]  access_q;
  logic [3:0]  field_mask_q;
  logic [7:0]  address_q;
  logic [15:0] write_data_q;

  for (genvar branch = 0; branch < 4; branch++) begin : g_access
    assign access_next[branch] = (tbl_wr || tbl_rd) && tbl_branch == 2'(branch);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q     <= '0;
      macro_select <= '0;
      macro_write  <= '0;
      field_mask_q <= '0;
      address_q    <= '0;
      write_data_q <= '0;
    end else begin
      access_q     <= access_next;
      macro_select <= (access_next | {4{chan_en}}) & func_allow;
      macro_write  <= access_next & {4{tbl_wr}};
      field_mask_q <= 4'b0001 << tbl_field;
      address_q    <= tbl_addr;
      write_data_q <= tbl_wdata;
    end
  end

  // ----------------------------------------------------------------
  // Macro inputs
  // ----------------------------------------------------------------
  for (genvar branch = 0; branch < 4; branch++) begin : g_address
    assign macro_address[branch] = access_q[branch] ? address_q : datapath_address[branch];
  end

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign macro_write_data[16 * field +: 16] = write_data_q;
    assign macro_write_mask[16 * field +: 16] = {16{field_mask_q[field]}};
  end

  // ----------------------------------------------------------------
  // Readback
  // ----------------------------------------------------------------
  // The read register of the macro holds the word two edges after the port
  // register, and the field is taken one edge later. The select of that
  // edge is known one edge ahead, so it is registered decoded, one bit for
  // each field of each macro: each bit's register then serves only the
  // 16 read data bits of its field, beside that macro's read registers,
  // and the select needs no trip across the macros in the cycle of the
  // take. A plain copy of the select registers would be merged with them
  // by synthesis. The decoded select has no reset of its own: it follows
  // the reset select registers and is known two edges into any reset.
  logic [2:0]            read_valid;
  logic [1:0][1:0]       read_branch;
  logic [1:0][1:0]       read_field;
  logic [3:0][3:0]       read_pick_next;
  logic [3:0][3:0]       read_pick_q;
  logic [3:0][3:0][15:0] read_term;
  (* keep *) logic [3:0][15:0] read_macro_take;
  (* keep *) logic [1:0][15:0] read_pair_take;
  logic [15:0]           read_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= '0;
      read_branch <= '0;
      read_field  <= '0;
    end else begin
      read_valid  <= {read_valid[1:0], tbl_rd};
      read_branch <= {read_branch[0], tbl_branch};
      read_field  <= {read_field[0], tbl_field};
    end
  end

  for (genvar branch = 0; branch < 4; branch++) begin : g_pick
    for (genvar field = 0; field < 4; field++) begin : g_field
      assign read_pick_next[branch][field] = read_branch[1] == 2'(branch) && read_field[1] == 2'(field);
      assign read_term[branch][field] = {16{read_pick_q[branch][field]}} &
                                        read_data_q[branch][16 * field +: 16];
    end
    assign read_macro_take[branch] = read_term[branch][0] | read_term[branch][1] |
                                     read_term[branch][2] | read_term[branch][3];
  end

  always_ff @(posedge clk) begin
    read_pick_q <= read_pick_next;
  end

  // The fields are combined for each macro, then for each pair of macros
  // that the floorplan puts in one band (0 with 1, 2 with 3), and the two
  // pairs last. The keep attributes hold synthesis to that grouping, so the
  // read data of a macro meets only its band's logic and 16 nets join the
  // two pairs. Without them synthesis paired fields of different bands, and
  // over 100 read data nets crossed between the bands (run 27 record).
  assign read_pair_take[0] = read_macro_take[0] | read_macro_take[1];
  assign read_pair_take[1] = read_macro_take[2] | read_macro_take[3];
  assign read_take         = read_pair_take[0] | read_pair_take[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata  <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rvalid <= read_valid[2];
      if (read_valid[2]) begin
        tbl_rdata <= read_take;
      end
    end
  end

endmodule
