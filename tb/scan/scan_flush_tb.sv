// ============================================================================
// scan_flush_tb.sv    Shift bench for the rsm scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARCH  = 128;
  localparam int RANDOM = 512;

  // Length, polarity and clock of each traced chain
  `include "chains.svh"

  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;

  rsm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .ina_tvalid     (1'b0),
    .ina_tready     (),
    .ina_tdata      (128'd0),
    .ina_tkeep      (16'd0),
    .ina_tlast      (1'b0),
    .ina_tuser      (57'd0),
    .inb_tvalid     (1'b0),
    .inb_tready     (),
    .inb_tdata      (128'd0),
    .inb_tkeep      (16'd0),
    .inb_tlast      (1'b0),
    .inb_tuser      (57'd0),
    .out_tvalid     (),
    .out_tready     (1'b1),
    .out_tdata      (),
    .out_tkeep      (),
    .out_tlast      (),
    .out_tuser      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift clocks
  // ----------------------------------------------------------------------------

  // Both at the 10 ns shift period, the ring clock a quarter period late
  always #5 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5 clk_ring = ~clk_ring;
  end

  // ----------------------------------------------------------------------------
  // Shift pattern
  // ----------------------------------------------------------------------------

  // Marching 1100, then a fixed pseudo-random stream, then zeros
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] hash;
    if (index < MARCH) begin
      return (index % 4) < 2;
    end
    if (index < MARCH + RANDOM) begin
      hash = index * 32'h9e3779b1 ^ chain * 32'h85ebca77;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2c1b3c6d;
      hash = hash ^ (hash >> 12);
      return hash[7];
    end
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Chains
  // ----------------------------------------------------------------------------

  // The chain's flops start unknown, so scan_out must stay unknown for exactly the traced length
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int Length = LENGTH[chain*32 +: 32];

    wire  clock = RING[chain] ? clk_ring : clk_core;
    int   shifts      = 0;
    int   first       = -1;
    int   checked     = 0;
    int   errors      = 0;
    int   first_error = -1;
    logic expected;

    initial begin
      scan_in[chain] = ACTIVE[chain] ? pattern(chain, 0) : 1'b0;
      done[chain]    = !ACTIVE[chain];
    end

    always @(posedge clock) begin
      shifts <= shifts + 1;
    end

    always @(negedge clock) begin
      if (!done[chain]) begin
        if (first < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          first = shifts;
        end
        if (shifts >= Length) begin
          expected = pattern(chain, shifts - Length) ^ INVERT[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (first_error < 0) begin
              first_error = shifts;
            end
          end
        end
        scan_in[chain] <= pattern(chain, shifts);
        if (shifts >= Length + MARCH + RANDOM) begin
          $display("FLUSH chain %0d length %0d first %0d checked %0d errors %0d first_error %0d",
                   chain, Length, first, checked, errors, first_error);
          done[chain] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // End
  // ----------------------------------------------------------------------------

  initial begin
    wait (&done);
    $display("FLUSH done");
    $finish;
  end

  initial begin
    #((LONGEST + MARCH + RANDOM + 16) * 10.0);
    $display("FLUSH timeout");
    $finish;
  end

endmodule
