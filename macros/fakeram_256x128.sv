// ============================================================================
// fakeram_256x128.sv    Behavioural model of the 256x128 payload macro
// ============================================================================

module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]   wd_in,
  output reg  [127:0]   rd_out
);

  reg [127:0] mem [0:255];

  // A write replaces the word and leaves rd_out alone
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
