// ============================================================================
// rsm_reset_sync.sv    Reset pin synchroniser with scan bypass
// ============================================================================

module rsm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The kit's scan flops have no asynchronous set, so the pin is sampled like
  // any other asynchronous input. Reset therefore asserts two to three cycles
  // after rst_n falls and releases two to three cycles after it rises.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  // Scan bypass
  assign reset = test_mode ? !rst_n : stage2;

endmodule
