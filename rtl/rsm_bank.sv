// ============================================================================
// rsm_bank.sv    Wrapper of one 256x128 payload bank
// ============================================================================

module rsm_bank
  import rsm_pkg::*;
(
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [ROW_W-1:0]    addr,
  input  logic [BEAT_W-1:0]   wdata,
  output logic [BEAT_W-1:0]   rdata
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
