// ----------------------------------------------------------------
// rst_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------
module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // No reset pins, so the output asserts and releases at clock edges
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_in_n};
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage_q[1];

endmodule
