// ============================================================================
// rsm_regfile.sv    Wrapper of one 64x64 two-port context macro
// ============================================================================

module rsm_regfile (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          ren,
  input  logic [5:0]    raddr,
  output logic [63:0]   rdata,

  input  logic          wen,
  input  logic [5:0]    waddr,
  input  logic [63:0]   wdata,
  input  logic [63:0]   wmask
);

  logic read_clk;
  logic write_clk;

  // Each port clock runs only in the cycles that use it, because two
  // free-running clocks would draw more than the macro's power budget.
  rsm_clock_gate u_read_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  rsm_clock_gate u_write_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
