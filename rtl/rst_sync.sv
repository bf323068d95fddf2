// ----------------------------------------------------------------
// rst_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------
module rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  // No reset pins, so the output asserts and releases at clock edges
  logic stage_q;
  logic settled;

  always_ff @(posedge clk) begin
    stage_q <= rst_in_n;
  end

  // Several copies take a common second stage, so that a first stage that
  // resolves late releases every copy on the same edge
  if (COPIES > 1) begin : g_second
    logic second_q;

    always_ff @(posedge clk) begin
      second_q <= stage_q;
    end

    assign settled = second_q;
  end else begin : g_direct
    assign settled = stage_q;
  end

  // Output stage, one register for each copy. Each copy is placed beside
  // its load (a partition's rst_n pin), so the long route sits ahead of a
  // register and no reset net crosses the top; keep stops synthesis from
  // merging them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic out_q;

    (* keep *)
    always_ff @(posedge clk) begin
      out_q <= settled;
    end

    assign rst_out_n[copy] = scan_mode ? rst_in_n : out_q;
  end

endmodule
