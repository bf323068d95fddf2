// ----------------------------------------------------------------
// cfg_regs.sv  Channel control and clk_fab status bits
// ----------------------------------------------------------------
module cfg_regs (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        ctrl_write,
  input  logic [3:0]  write_en,
  input  logic [3:0]  write_mute,
  input  logic [5:0]  status_clear,
  input  logic [5:0]  status_set,
  output logic [3:0]  ctrl_en,
  output logic [3:0]  ctrl_mute,
  output logic [5:0]  status
);

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ctrl_en   <= 4'h0;
      ctrl_mute <= 4'hF;
      status    <= '0;
    end else begin
      if (ctrl_write) begin
        ctrl_en   <= write_en;
        ctrl_mute <= write_mute;
      end
      status <= (status & ~status_clear) | status_set;
    end
  end

endmodule
