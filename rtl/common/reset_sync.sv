// =============================================================================
// reset_sync.sv  Reset input synchronizer with scan bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled as data, so the block has no asynchronous reset flop.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
