// ============================================================================
// rsm_read_group.sv    Read data of one bank group
// ============================================================================

module rsm_read_group
  import rsm_pkg::*;
(
  input  logic [7:0]          select,
  input  logic [8*BEAT_W-1:0] bank_data,
  output logic [BEAT_W-1:0]   group_data
);

  always_comb begin
    group_data = '0;
    for (int b = 0; b < 8; b++) begin
      group_data = group_data | ({BEAT_W{select[b]}} & bank_data[b*BEAT_W +: BEAT_W]);
    end
  end

endmodule
