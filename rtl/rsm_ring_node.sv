// ============================================================================
// rsm_ring_node.sv    Register ring stage and core access requester
// ============================================================================

module rsm_ring_node
  import rsm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   core_reset,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  output logic                   req_toggle,
  output logic                   req_write,
  output logic [REG_ADDR_W-1:0]  req_addr,
  output logic [RING_W-1:0]      req_wdata,
  input  logic                   ack_toggle,
  input  logic [RING_W-1:0]      ack_rdata
);

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_WRITE       = 2'd1;
  localparam logic [1:0] OP_READ        = 2'd2;
  localparam logic [1:0] OP_RESULT      = 2'd3;

  localparam logic [1:0] STATUS_DONE    = 2'd1;
  localparam logic [1:0] STATUS_BUSY    = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  logic [3:0]            in_hop;
  logic [1:0]            in_op;
  logic [1:0]            in_status;
  logic [REG_ADDR_W-1:0] in_addr;

  assign {in_hop, in_op, in_status, in_addr} = ring_in_data;

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic core_reset_sync;
  logic outstanding;

  rsm_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  rsm_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  assign outstanding = (req_toggle != ack_sync);

  // --------------------------------------------------------------------------
  // Word decode and answer
  // --------------------------------------------------------------------------

  logic       second_word;
  logic       first_word_in;
  logic       second_word_in;
  logic       addressed;
  logic [1:0] answer;
  logic [1:0] out_status;
  logic       accept;
  logic       answer_result;

  logic       issue_pending;
  logic       result_pending;
  logic       read_issued;
  logic       result_valid;
  logic       issue;

  // Word 0 follows a low cycle or the node's own reset, both of which leave
  // ring_out_valid low. Longer runs are passed on untouched.
  assign first_word_in  = ring_in_valid && !ring_out_valid;
  assign second_word_in = ring_in_valid && second_word;
  assign addressed      = first_word_in && (in_hop == 4'd0) && (in_op != 2'd0);

  always_comb begin
    if (core_reset_sync) begin
      answer = STATUS_REFUSED;
    end else if (outstanding || read_issued) begin
      answer = STATUS_BUSY;
    end else if (in_op == OP_RESULT && !result_valid) begin
      answer = STATUS_REFUSED;
    end else begin
      answer = STATUS_DONE;
    end
  end

  assign out_status    = addressed ? answer : in_status;
  assign accept        = addressed && (in_op == OP_WRITE || in_op == OP_READ) && (answer == STATUS_DONE);
  assign answer_result = addressed && (in_op == OP_RESULT) && (answer == STATUS_DONE);

  // The toggle waits for the data word, and a core reset seen in between
  // withdraws the request
  assign issue = second_word_in && issue_pending && !core_reset_sync;

  // --------------------------------------------------------------------------
  // Control flops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      second_word    <= 1'b0;
      issue_pending  <= 1'b0;
      result_pending <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      second_word    <= first_word_in;
      issue_pending  <= accept;
      result_pending <= answer_result;
      ring_out_valid <= ring_in_valid;
    end
  end

  // A read result is kept until the next access. Either reset discards it,
  // because a core reset may have absorbed the read without a snapshot.
  always_ff @(posedge clk) begin
    if (reset || core_reset_sync) begin
      read_issued  <= 1'b0;
      result_valid <= 1'b0;
    end else if (issue) begin
      read_issued  <= !req_write;
      result_valid <= 1'b0;
    end else if (read_issued && !outstanding) begin
      read_issued  <= 1'b0;
      result_valid <= 1'b1;
    end
  end

  // A ring reset alone holds the toggle so that the core neither repeats nor
  // invents an access. The toggle is cleared only while the core is seen in
  // reset as well, which defines it at power-up.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (core_reset_sync) begin
        req_toggle <= 1'b0;
      end
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Data flops
  // --------------------------------------------------------------------------

  logic data_gated_clk;

  rsm_clock_gate u_data_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_gated_clk)
  );

  // The clear turns the held request into a read of CONTROL. The core may
  // already have left reset when the clear arrives, and then it performs
  // this harmless read instead of repeating the last write.
  always_ff @(posedge data_gated_clk) begin
    if (reset) begin
      if (core_reset_sync) begin
        req_write <= 1'b0;
        req_addr  <= '0;
        req_wdata <= '0;
      end
    end else begin
      if (accept) begin
        req_write <= (in_op == OP_WRITE);
        req_addr  <= in_addr;
      end
      if (issue) begin
        req_wdata <= ring_in_data;
      end
    end
  end

  // One stage per word, hop counted down on the first
  always_ff @(posedge data_gated_clk) begin
    if (first_word_in) begin
      ring_out_data <= {in_hop - 4'd1, in_op, out_status, in_addr};
    end else if (result_pending) begin
      ring_out_data <= ack_rdata;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic ack_sync_q;

  always_ff @(posedge clk) begin
    ack_sync_q <= ack_sync;
  end

  always @(posedge clk) begin
    if (!reset && issue) begin
      assert (!outstanding)
        else $error("second ring request while one is outstanding");
    end
    if (!reset && !core_reset_sync && ring_in_valid && ack_sync != ack_sync_q) begin
      assert (req_toggle != ack_sync_q)
        else $error("core acknowledge without a request");
    end
  end

endmodule
