// ============================================================================
// rsm_payload.sv    Payload banks, bank input multiplexers and read bus
// ============================================================================

module rsm_payload
  import rsm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    west_clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic                                    rd_valid,
  input  logic [BANK_W-1:0]                       rd_bank,
  input  logic [ROW_W-1:0]                        rd_row,
  input  logic                                    rd_valid_next,
  input  logic [BANK_W-1:0]                       rd_bank_next,
  output logic [BEAT_W-1:0]                       rd_data,
  output logic [BANKS-1:0]                        busy_read,

  input  logic [LINES-1:0][1:0]                   wr_valid,
  input  logic [LINES-1:0][1:0][BANK_W-1:0]       wr_bank,
  input  logic [LINES-1:0][1:0][ROW_W-1:0]        wr_row,
  input  logic [LINES-1:0][1:0][BEAT_W-1:0]       wr_data
);

  localparam int GROUPS      = 2;
  localparam int GROUP_BANKS = BANKS / GROUPS;

  // --------------------------------------------------------------------------
  // West copy of the read bank
  // --------------------------------------------------------------------------

  logic                           west_read_valid;
  logic [BANK_W-1:0]              west_read_bank;

  // The lines choose their writes from this copy beside them, not from
  // egress's register in the east band. It loads egress's next value on the
  // same edge as rd_bank, so it always equals rd_bank. A copy loaded from
  // rd_bank would lag by a cycle and lose writes to the bank being read.
  always_ff @(posedge west_clk) begin
    if (reset) begin
      west_read_valid <= 1'b0;
      west_read_bank  <= '0;
    end else begin
      west_read_valid <= rd_valid_next;
      west_read_bank  <= rd_bank_next;
    end
  end

  assign busy_read = west_read_valid ? (BANKS'(1) << west_read_bank) : '0;

  // --------------------------------------------------------------------------
  // Group gates and read request
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]               read_request;
  logic [BANKS-1:0]               read_valid_q;
  logic [BANKS-1:0]               data_select_q;
  logic [GROUPS-1:0]              group_enable;
  logic [GROUPS-1:0]              group_clk;
  logic [GROUPS-1:0]              group_demand;

  assign read_request = rd_valid ? (BANKS'(1) << rd_bank) : '0;

  // Group 0 holds the west banks 0 to 7, group 1 the east banks 8 to 15.
  // A group opens for reads to its banks and for the lines' registered
  // writes to them, because a bank is written with no read.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [LINES-1:0][1:0]  write_here;
    logic                   own_clk;
    logic [GROUP_BANKS-1:0] valid_q;
    logic [GROUP_BANKS-1:0] select_q;

    for (genvar l = 0; l < LINES; l++) begin : g_line
      for (genvar r = 0; r < 2; r++) begin : g_port
        assign write_here[l][r] = wr_valid[l][r] && (wr_bank[l][r][BANK_W-1] == 1'(g));
      end
    end

    assign group_enable[g] = (rd_valid && (rd_bank[BANK_W-1] == 1'(g)))
                           | (|valid_q)
                           | (|select_q)
                           | (|write_here);

    rsm_clock_gate u_group_gate (
      .clk       (clk),
      .reset     (reset),
      .enable    (group_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );

    rsm_clock_open u_open_gate (
      .clk       (group_clk[g]),
      .scan_en   (scan_en),
      .gated_clk (own_clk)
    );

    always_ff @(posedge own_clk) begin
      if (reset) begin
        valid_q  <= '0;
        select_q <= '0;
      end else begin
        valid_q  <= read_request[g*GROUP_BANKS +: GROUP_BANKS];
        select_q <= valid_q;
      end
    end

    assign read_valid_q[g*GROUP_BANKS +: GROUP_BANKS]  = valid_q;
    assign data_select_q[g*GROUP_BANKS +: GROUP_BANKS] = select_q;
  end

  // --------------------------------------------------------------------------
  // Bank input multiplexers
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]               bank_ce;
  logic [BANKS-1:0]               bank_we;
  logic [ROW_W-1:0]               bank_addr [BANKS];
  logic [BEAT_W-1:0]              bank_wdata [BANKS];
  logic [BEAT_W-1:0]              bank_rdata [BANKS];

  // Even banks take the north port of each line, odd banks the south port.
  // A read owns its bank for the cycle. Line A wins a bank that both lines
  // write, and line B retries the beat that it loses.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int PORT = b % 2;

    logic             read_clk;
    logic [ROW_W-1:0] read_row_q;
    logic [LINES-1:0] hit;
    logic [LINES-1:0] win;

    // Input register beside the bank, loaded only for its own reads so that
    // the sixteen copies stay apart in synthesis.
    rsm_clock_gate u_read_gate (
      .clk       (group_clk[b / GROUP_BANKS]),
      .reset     (reset),
      .enable    (read_request[b]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_row_q <= rd_row;
    end

    for (genvar l = 0; l < LINES; l++) begin : g_line
      assign hit[l] = wr_valid[l][PORT] && (wr_bank[l][PORT] == BANK_W'(b));
    end

    assign win[0] = hit[0];
    assign win[1] = hit[1] && !hit[0];

    assign bank_ce[b] = read_valid_q[b] | (|hit);
    assign bank_we[b] = !read_valid_q[b] & (|hit);

    assign bank_addr[b] = read_valid_q[b] ? read_row_q
                        : (({ROW_W{win[0]}} & wr_row[0][PORT])
                         | ({ROW_W{win[1]}} & wr_row[1][PORT]));

    assign bank_wdata[b] = ({BEAT_W{win[0]}} & wr_data[0][PORT])
                         | ({BEAT_W{win[1]}} & wr_data[1][PORT]);

    assert property (@(posedge clk) disable iff (reset) !(read_valid_q[b] && (|hit)));
    assert property (@(posedge clk) disable iff (reset)
                     !(&hit) || ((bank_addr[b] == wr_row[0][PORT]) && (bank_wdata[b] == wr_data[0][PORT])));
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  rsm_bank u_bank_0 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rsm_bank u_bank_1 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  rsm_bank u_bank_2 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  rsm_bank u_bank_3 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  rsm_bank u_bank_4 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  rsm_bank u_bank_5 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  rsm_bank u_bank_6 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  rsm_bank u_bank_7 (
    .clk   (group_clk[0]),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  rsm_bank u_bank_8 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (bank_addr[8]),
    .wdata (bank_wdata[8]),
    .rdata (bank_rdata[8])
  );

  rsm_bank u_bank_9 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[9]),
    .we    (bank_we[9]),
    .addr  (bank_addr[9]),
    .wdata (bank_wdata[9]),
    .rdata (bank_rdata[9])
  );

  rsm_bank u_bank_10 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[10]),
    .we    (bank_we[10]),
    .addr  (bank_addr[10]),
    .wdata (bank_wdata[10]),
    .rdata (bank_rdata[10])
  );

  rsm_bank u_bank_11 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[11]),
    .we    (bank_we[11]),
    .addr  (bank_addr[11]),
    .wdata (bank_wdata[11]),
    .rdata (bank_rdata[11])
  );

  rsm_bank u_bank_12 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[12]),
    .we    (bank_we[12]),
    .addr  (bank_addr[12]),
    .wdata (bank_wdata[12]),
    .rdata (bank_rdata[12])
  );

  rsm_bank u_bank_13 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[13]),
    .we    (bank_we[13]),
    .addr  (bank_addr[13]),
    .wdata (bank_wdata[13]),
    .rdata (bank_rdata[13])
  );

  rsm_bank u_bank_14 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[14]),
    .we    (bank_we[14]),
    .addr  (bank_addr[14]),
    .wdata (bank_wdata[14]),
    .rdata (bank_rdata[14])
  );

  rsm_bank u_bank_15 (
    .clk   (group_clk[1]),
    .ce    (bank_ce[15]),
    .we    (bank_we[15]),
    .addr  (bank_addr[15]),
    .wdata (bank_wdata[15]),
    .rdata (bank_rdata[15])
  );

  // --------------------------------------------------------------------------
  // Read bus
  // --------------------------------------------------------------------------

  // Each bank group reduces its own read data in a module that synthesis keeps. Reduced flat, the read
  // OR trees paired west and east banks at random and sent about 700 single-bank read wires over the
  // east bank rows (run 04's congestion).
  logic [BEAT_W-1:0] west_data;
  logic [BEAT_W-1:0] east_data;

  rsm_read_group u_read_west (
    .select     (data_select_q[7:0]),
    .bank_data  ({bank_rdata[7], bank_rdata[6], bank_rdata[5], bank_rdata[4],
                  bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]}),
    .group_data (west_data)
  );

  rsm_read_group u_read_east (
    .select     (data_select_q[15:8]),
    .bank_data  ({bank_rdata[15], bank_rdata[14], bank_rdata[13], bank_rdata[12],
                  bank_rdata[11], bank_rdata[10], bank_rdata[9], bank_rdata[8]}),
    .group_data (east_data)
  );

  assign rd_data = west_data | east_data;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Group gate open for every bank access and register load below it
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
    localparam int FIRST = g * GROUP_BANKS;

    assign group_demand[g] = (|read_request[FIRST +: GROUP_BANKS])
                           | (|bank_ce[FIRST +: GROUP_BANKS])
                           | (read_valid_q[FIRST +: GROUP_BANKS] != read_request[FIRST +: GROUP_BANKS])
                           | (data_select_q[FIRST +: GROUP_BANKS] != read_valid_q[FIRST +: GROUP_BANKS]);

    assert property (@(posedge clk) disable iff (reset) !group_demand[g] || group_enable[g]);
  end

  // The west copy names the same read as egress in every cycle
  assert property (@(posedge clk) disable iff (reset)
                   (west_read_valid == rd_valid) && (west_read_bank == rd_bank));

  for (genvar l = 0; l < LINES; l++) begin : g_port_check
    assert property (@(posedge clk) disable iff (reset) !wr_valid[l][0] || !wr_bank[l][0][0]);
    assert property (@(posedge clk) disable iff (reset) !wr_valid[l][1] || wr_bank[l][1][0]);
  end

endmodule
