// ============================================================================
// rsm_freelist.sv    Free payload slots, one pop and two pushes
// ============================================================================

module rsm_freelist
  import rsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 c1_valid,
  input  logic                 pop,
  output logic [SLOT_W-1:0]    head,
  output logic                 empty,

  input  logic                 push_a_valid,
  input  logic [SLOT_W-1:0]    push_a_slot,
  input  logic                 push_b_valid,
  input  logic [SLOT_W-1:0]    push_b_slot
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // The free slots behind the head are kept as one bit per slot instead of a
  // queue of slot numbers, and the lowest of them refills the head. The map
  // costs 128 flops instead of 896 and cannot hold a slot twice.

  logic [SLOTS-1:0]    free_map;
  logic                head_valid;

  logic                unit_enable;
  logic                unit_clk;
  logic                map_enable;
  logic                map_clk;
  logic                head_enable;
  logic                head_clk;

  assign empty = !head_valid;

  // A pop needs a header in C2, so the valid of the C1 register opens the
  // unit, and the pop itself, which ends the C2 loop, stays off the gate.
  assign unit_enable = c1_valid || push_a_valid || push_b_valid || !head_valid;

  rsm_clock_gate u_gate_unit (
    .clk       (clk),
    .reset     (reset),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  rsm_clock_gate u_gate_map (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (map_enable),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  rsm_clock_gate u_gate_head (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // --------------------------------------------------------------------------
  // Lowest free slot
  // --------------------------------------------------------------------------

  localparam int NODES = 2 * SLOTS - 1;

  logic [NODES-1:0]               node_any;
  logic [NODES-1:0][SLOT_W-1:0]   node_slot;
  logic [SLOTS-1:0]               lowest_onehot;
  logic [SLOT_W-1:0]              lowest_slot;
  logic                           any_free;
  logic                           refill;

  // Binary tree over the map, leaves first, root last
  always_comb begin
    for (int leaf = 0; leaf < SLOTS; leaf++) begin
      node_any[leaf]  = free_map[leaf];
      node_slot[leaf] = SLOT_W'(leaf);
    end
    for (int node = SLOTS; node < NODES; node++) begin
      node_any[node]  = node_any[2 * (node - SLOTS)] || node_any[2 * (node - SLOTS) + 1];
      node_slot[node] = node_any[2 * (node - SLOTS)] ? node_slot[2 * (node - SLOTS)]
                                                     : node_slot[2 * (node - SLOTS) + 1];
    end
  end

  assign any_free      = node_any[NODES-1];
  assign lowest_slot   = node_slot[NODES-1];
  assign lowest_onehot = SLOTS'(1) << lowest_slot;
  assign refill        = (pop || !head_valid) && any_free;

  // --------------------------------------------------------------------------
  // Free map and head
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]    push_a_onehot;
  logic [SLOTS-1:0]    push_b_onehot;

  assign push_a_onehot = {SLOTS{push_a_valid}} & (SLOTS'(1) << push_a_slot);
  assign push_b_onehot = {SLOTS{push_b_valid}} & (SLOTS'(1) << push_b_slot);

  // Reset state: slot 0 in the head, slots 1 to 127 in the map
  always_ff @(posedge map_clk) begin
    if (reset)
      free_map <= ~SLOTS'(1);
    else
      free_map <= (free_map & ~({SLOTS{refill}} & lowest_onehot)) | push_a_onehot | push_b_onehot;
  end

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head       <= '0;
      head_valid <= 1'b1;
    end else if (refill) begin
      head       <= lowest_slot;
      head_valid <= 1'b1;
    end else begin
      head_valid <= 1'b0;
    end
  end

  assign map_enable  = refill || push_a_valid || push_b_valid;
  assign head_enable = pop || (!head_valid && any_free);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset) !(map_enable || head_enable) || unit_enable);

  always @(posedge clk) begin
    if (!reset) begin
      assert (head_valid || !pop);
      assert (!(push_a_valid && push_b_valid && push_a_slot == push_b_slot));
      assert (!(push_a_valid && (free_map[push_a_slot] || (head_valid && push_a_slot == head))));
      assert (!(push_b_valid && (free_map[push_b_slot] || (head_valid && push_b_slot == head))));
    end
  end

endmodule
