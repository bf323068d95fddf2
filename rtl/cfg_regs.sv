// ----------------------------------------------------------------
// cfg_regs.sv  Channel control and clk_fab status bits
// ----------------------------------------------------------------
module cfg_regs (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        ctrl_write,
  input  logic [3:0]  write_en,
  input  logic [3:0]  write_mute,
  input  logic [7:0]  status_clear,
  input  logic [6:0]  status_set,
  input  logic        test_mode,
  output logic [3:0]  ctrl_en,
  output logic [3:0]  ctrl_mute,
  output logic [7:0]  status
);

  // ----------------------------------------------------------------
  // Test mode entry
  // ----------------------------------------------------------------
  // The memory test overwrites the tables, so its start mutes every channel
  // and sets the tables-lost bit. A CTRL write during the test keeps the
  // mute bits set, as the clk_dsp copy does.
  logic test_mode_q;
  logic test_entry;

  assign test_entry = test_mode & !test_mode_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      test_mode_q <= 1'b0;
      ctrl_en     <= 4'h0;
      ctrl_mute   <= 4'hF;
      status      <= '0;
    end else begin
      test_mode_q <= test_mode;
      if (ctrl_write) begin
        ctrl_en   <= write_en;
        ctrl_mute <= write_mute | {4{test_mode}};
      end else if (test_entry) begin
        ctrl_mute <= 4'hF;
      end
      status <= (status & ~status_clear) | {test_entry, status_set};
    end
  end

endmodule
