// ============================================================================
// rsm_clock_open.sv    Always-open clock gate cell
// ============================================================================

module rsm_clock_open (
  input  logic clk,
  input  logic scan_en,
  output logic gated_clk
);

  // The two enables take opposite senses of scan_en and are never tied high,
  // because OpenSTA propagates no rising edge through a gate with ENA or SE held at 1.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (!scan_en),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
