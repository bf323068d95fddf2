// ----------------------------------------------------------------
// miter.sv  Table port against its reference form, for table_port_equiv.sh
// ----------------------------------------------------------------
// Both ports see the same free inputs. rst_n is held low for the first two
// edges; from the third edge on, every output of the two must be equal.
module table_port_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             chan_en,
  input logic [3:0]       func_allow,
  input logic             tbl_wr,
  input logic             tbl_rd,
  input logic [1:0]       tbl_branch,
  input logic [1:0]       tbl_field,
  input logic [7:0]       tbl_addr,
  input logic [15:0]      tbl_wdata,
  input logic [3:0][7:0]  datapath_address,
  input logic [3:0][63:0] read_data_q
);
  logic [3:0] ref_select, new_select, ref_write, new_write;
  logic [3:0][7:0] ref_address, new_address;
  logic [63:0] ref_wdata, new_wdata, ref_mask, new_mask;
  logic [15:0] ref_rdata, new_rdata;
  logic ref_rvalid, new_rvalid;

  dec_table_port_ref u_ref (.clk, .rst_n, .chan_en, .func_allow, .tbl_wr, .tbl_rd, .tbl_branch, .tbl_field,
    .tbl_addr, .tbl_wdata, .datapath_address, .read_data_q,
    .macro_select(ref_select), .macro_write(ref_write), .macro_address(ref_address),
    .macro_write_data(ref_wdata), .macro_write_mask(ref_mask), .tbl_rdata(ref_rdata), .tbl_rvalid(ref_rvalid));
  dec_table_port u_new (.clk, .rst_n, .chan_en, .func_allow, .tbl_wr, .tbl_rd, .tbl_branch, .tbl_field,
    .tbl_addr, .tbl_wdata, .datapath_address, .read_data_q,
    .macro_select(new_select), .macro_write(new_write), .macro_address(new_address),
    .macro_write_data(new_wdata), .macro_write_mask(new_mask), .tbl_rdata(new_rdata), .tbl_rvalid(new_rvalid));

  logic [1:0] edges = 2'd0;
  always_ff @(posedge clk) if (edges != 2'd3) edges <= edges + 2'd1;

  always_comb begin
    if (edges < 2'd2) assume (!rst_n);
    if (edges == 2'd3) assert ({ref_select, ref_write, ref_address, ref_wdata, ref_mask, ref_rdata, ref_rvalid} ==
                               {new_select, new_write, new_address, new_wdata, new_mask, new_rdata, new_rvalid});
  end
endmodule
