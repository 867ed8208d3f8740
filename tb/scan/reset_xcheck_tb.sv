// ============================================================================
// reset_xcheck_tb.sv    Four-state reset bench for the rsm netlist
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD  = 1.111;
  localparam real RING_PERIOD  = 10.0;

  // Both pins low for the specification's minimum, 4 clk_ring plus 8 clk_core cycles
  localparam real RESET_LENGTH = 4 * RING_PERIOD + 8 * CORE_PERIOD;

  // A pin takes effect through its synchroniser, and every gated register has its reset, within
  // 3 cycles of its own clock. Outputs are judged from then on.
  localparam real CORE_TAKEN   = 3 * CORE_PERIOD;
  localparam real RING_TAKEN   = 3 * RING_PERIOD;
  localparam real AFTER        = 32 * RING_PERIOD;

  logic          clk_core   = 1'b0;
  logic          clk_ring   = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  wire           ina_tready;
  wire           inb_tready;
  wire           out_tvalid;
  wire  [127:0]  out_tdata;
  wire  [15:0]   out_tkeep;
  wire           out_tlast;
  wire  [65:0]   out_tuser;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;
  wire  [15:0]   scan_out;

  rsm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ina_tvalid     (1'b0),
    .ina_tready     (ina_tready),
    .ina_tdata      (128'd0),
    .ina_tkeep      (16'd0),
    .ina_tlast      (1'b0),
    .ina_tuser      (57'd0),
    .inb_tvalid     (1'b0),
    .inb_tready     (inb_tready),
    .inb_tdata      (128'd0),
    .inb_tkeep      (16'd0),
    .inb_tlast      (1'b0),
    .inb_tuser      (57'd0),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b1),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  // 1.111 ns as two unequal halves, because the bench resolves 1 ps
  always begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  real released;

  initial begin
    #0.3;
    $display("XCHECK start: ina_tready %b, inb_tready %b, out_tvalid %b, ring_out_valid %b",
             ina_tready, inb_tready, out_tvalid, ring_out_valid);
  end

  initial begin
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released   = $realtime;
    $display("XCHECK released %0.3f ns", released);
  end

  // ----------------------------------------------------------------------------
  // Judgement
  // ----------------------------------------------------------------------------

  function automatic bit unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  int samples      = 0;
  int ring_samples = 0;
  int failures     = 0;

  task automatic report(input string what);
    if (failures < 20) begin
      $display("XCHECK fail %0.3f ns %s", $realtime, what);
    end
    failures++;
  endtask

  // Core outputs before each rising edge of clk_core
  always @(negedge clk_core) begin
    if ($realtime >= CORE_TAKEN) begin
      samples++;
      if (unknown(ina_tready)) report($sformatf("ina_tready is %b", ina_tready));
      if (unknown(inb_tready)) report($sformatf("inb_tready is %b", inb_tready));
      if (unknown(out_tvalid)) report($sformatf("out_tvalid is %b", out_tvalid));
      if (rst_core_n === 1'b0) begin
        if (ina_tready !== 1'b0) report($sformatf("ina_tready is %b in reset", ina_tready));
        if (inb_tready !== 1'b0) report($sformatf("inb_tready is %b in reset", inb_tready));
        if (out_tvalid !== 1'b0) report($sformatf("out_tvalid is %b in reset", out_tvalid));
      end
      if (out_tvalid === 1'b1) begin
        if (unknown(out_tlast)) report($sformatf("out_tlast is %b with out_tvalid", out_tlast));
        if (unknown(out_tkeep)) report($sformatf("out_tkeep is %h with out_tvalid", out_tkeep));
        if (unknown(out_tuser)) report($sformatf("out_tuser is %h with out_tvalid", out_tuser));
      end
    end
  end

  // Ring outputs before each rising edge of clk_ring
  always @(negedge clk_ring) begin
    if ($realtime >= RING_TAKEN) begin
      ring_samples++;
      if (unknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && unknown(ring_out_data)) begin
        report($sformatf("ring_out_data is %h with ring_out_valid", ring_out_data));
      end
    end
  end

  // Every output after release, for the record
  initial begin
    #(RESET_LENGTH + AFTER);
    $display("XCHECK unknown after reset: out_tdata %0d, out_tkeep %0d, out_tlast %0d, out_tuser %0d, ring_out_data %0d, scan_out %0d bits",
             count_unknown(out_tdata), count_unknown(out_tkeep), count_unknown(out_tlast),
             count_unknown(out_tuser), count_unknown(ring_out_data), count_unknown(scan_out));
    $display("XCHECK samples core %0d ring %0d failures %0d", samples, ring_samples, failures);
    $display("XCHECK done");
    $finish;
  end

  function automatic int count_unknown(input logic [127:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
