// ============================================================================
// rsm_clock_gate.sv    Integrated clock gate wrapper
// ============================================================================

module rsm_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The clock runs during reset so that gated registers take their reset values
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
