// ============================================================================
// rx_extractor.sv  Rx OAM delay block removal and event extraction
// ============================================================================
module rx_extractor #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [527:0]            rx_in_block,
  input  logic [79:0]             rx_in_path,
  input  logic [7:0]              rx_in_valid,
  output logic [527:0]            rx_out_block,
  output logic [79:0]             rx_out_path,
  output logic [7:0]              rx_out_valid,
  input  logic [383:0]            rx_stamp,
  input  logic                    events_enable,
  output logic [8*NUM_BANKS-1:0]  ev_bank_valid,
  output logic [24*NUM_BANKS-1:0] ev_bank_offset,
  output logic [4*NUM_BANKS-1:0]  ev_bank_count,
  output logic [15:0]             ev_kind,
  output logic [79:0]             ev_path,
  output logic [319:0]            ev_a,
  output logic [319:0]            ev_b,
  output logic [3:0]              received_count
);

  localparam int LANES = 8;

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};

  localparam logic [1:0] KIND_ONE_WAY = 2'd0;
  localparam logic [1:0] KIND_DMM     = 2'd1;
  localparam logic [1:0] KIND_DMR1    = 2'd2;

  localparam logic signed [33:0] NS_PER_SECOND = 34'sd1000000000;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The stream registers carry no reset, so Rx out keeps its latency of
  // three cycles and its idle replacement through a core reset.
  logic [527:0] in_block;
  logic [79:0]  in_path;
  logic [7:0]   in_valid;

  always_ff @(posedge clk) begin
    in_block <= rx_in_block;
    in_path  <= rx_in_path;
    in_valid <= rx_in_valid;
  end

  // ==========================================================================
  // Detection and idle replacement
  // ==========================================================================
  logic [LANES-1:0] is_oam;
  logic [LANES-1:0] is_event;
  logic [527:0]     replaced_block;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      is_oam[p] = (in_block[66*p +: 2] == 2'b10)
                & (in_block[66*p+2 +: 8] == 8'h4B)
                & (in_block[66*p+14 +: 4] == 4'hC)
                & (in_block[66*p+10 +: 4] >= 4'd1)
                & (in_block[66*p+10 +: 4] <= 4'd4);
      is_event[p] = is_oam[p] & in_valid[p] & events_enable;
      replaced_block[66*p +: 66] = is_oam[p] ? IDLE_BLOCK : in_block[66*p +: 66];
    end
  end

  logic [527:0] middle_block;
  logic [79:0]  middle_path;
  logic [7:0]   middle_valid;

  always_ff @(posedge clk) begin
    middle_block <= replaced_block;
    middle_path  <= in_path;
    middle_valid <= in_valid;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    rx_out_block <= middle_block;
    rx_out_path  <= middle_path;
    rx_out_valid <= middle_valid;
  end

  // ==========================================================================
  // Differences
  // ==========================================================================
  // 1DM and DMR-1 keep the local stamp minus value[39:0], that is
  // {seconds[7:0], nanoseconds} of the stamp minus the echoed T1, in
  // nanoseconds with the seconds folded in. DMM keeps {T2, T1}, and DMR-2
  // keeps {tag, T3 - T2}.
  logic [1:0]         in_kind       [LANES];
  logic [LANES-1:0]   in_is_difference;
  logic [7:0]         in_seconds    [LANES];
  logic [LANES-1:0]   in_far;
  logic signed [33:0] in_correction [LANES];
  logic signed [33:0] in_delta      [LANES];
  logic [79:0]        in_payload    [LANES];

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      in_kind[p]          = in_block[66*p+10 +: 2] - 2'd1;
      in_is_difference[p] = (in_kind[p] == KIND_ONE_WAY) | (in_kind[p] == KIND_DMR1);
      in_seconds[p]       = rx_stamp[48*p+32 +: 8] - in_block[66*p+50 +: 8];
      in_far[p]           = (in_seconds[p] != 8'h00) & (in_seconds[p] != 8'h01) & (in_seconds[p] != 8'hFF);

      case (in_seconds[p])
        8'h01:   in_correction[p] = NS_PER_SECOND;
        8'hFF:   in_correction[p] = -NS_PER_SECOND;
        default: in_correction[p] = 34'sd0;
      endcase

      in_delta[p] = $signed({2'b00, rx_stamp[48*p +: 32]}) - $signed({2'b00, in_block[66*p+18 +: 32]})
                  + in_correction[p];

      in_payload[p][79:72] = (in_kind[p] == KIND_DMM) ? rx_stamp[48*p+32 +: 8] : in_block[66*p+58 +: 8];
      in_payload[p][71:40] = rx_stamp[48*p +: 32];
      in_payload[p][39:0]  = in_block[66*p+18 +: 40];
      if (in_is_difference[p]) begin
        in_payload[p][39:36] = 4'd0;
        in_payload[p][35]    = in_seconds[p][7];
        in_payload[p][34]    = in_far[p];
        in_payload[p][33:0]  = in_delta[p];
      end
    end
  end

  logic [LANES-1:0] raw_valid;
  logic [1:0]       raw_kind    [LANES];
  logic [9:0]       raw_path    [LANES];
  logic [79:0]      raw_payload [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= '0;
    end else begin
      raw_valid <= is_event;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      raw_kind[p]    <= in_kind[p];
      raw_path[p]    <= in_path[10*p +: 10];
      raw_payload[p] <= in_payload[p];
    end
  end

  // Events written to a queue are counted one cycle after this count, in
  // the cycle in which the queues report their drops of the same word.
  assign received_count = 4'($countones(raw_valid));

  // ==========================================================================
  // Bank offsets
  // ==========================================================================
  // Each event's offset among the events of its bank in the word, and each
  // bank's event count, are registered here, so that the queues place the
  // events from flops.
  logic [NUM_BANKS-1:0] bank_event [8];
  logic [2:0]           bank_offset [NUM_BANKS][8];
  logic [3:0]           bank_count  [NUM_BANKS];
  logic [1:0]           bank_pair   [NUM_BANKS][4];
  logic [2:0]           bank_quad   [NUM_BANKS][2];

  // Offsets and counts are sums over a tree of lane pairs and quads, so no
  // carry runs through all eight lanes.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < LANES; p++) begin
        bank_event[p][b] = is_event[p] & (in_path[10*p +: BANK_BITS] == BANK_BITS'(b));
      end
      for (int k = 0; k < 4; k++) begin
        bank_pair[b][k] = {1'b0, bank_event[2*k][b]} + {1'b0, bank_event[2*k+1][b]};
      end
      for (int k = 0; k < 2; k++) begin
        bank_quad[b][k] = {1'b0, bank_pair[b][2*k]} + {1'b0, bank_pair[b][2*k+1]};
      end

      bank_offset[b][0] = 3'd0;
      bank_offset[b][1] = {2'd0, bank_event[0][b]};
      bank_offset[b][2] = {1'b0, bank_pair[b][0]};
      bank_offset[b][3] = {1'b0, bank_pair[b][0]} + {2'd0, bank_event[2][b]};
      bank_offset[b][4] = bank_quad[b][0];
      bank_offset[b][5] = bank_quad[b][0] + {2'd0, bank_event[4][b]};
      bank_offset[b][6] = bank_quad[b][0] + {1'b0, bank_pair[b][2]};
      bank_offset[b][7] = bank_quad[b][0] + {1'b0, bank_pair[b][2]} + {2'd0, bank_event[6][b]};
      bank_count[b]     = {1'b0, bank_quad[b][0]} + {1'b0, bank_quad[b][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_bank_valid <= '0;
      ev_bank_count <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        ev_bank_count[4*b +: 4] <= bank_count[b];
        for (int p = 0; p < LANES; p++) begin
          ev_bank_valid[8*b+p] <= bank_event[p][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < LANES; p++) begin
        ev_bank_offset[24*b+3*p +: 3] <= bank_offset[b][p];
      end
    end
  end

  // ==========================================================================
  // Event fields
  // ==========================================================================
  // The event leaves without a register, because every queue entry takes
  // it straight from here. A 1DM or DMR-1 difference leaves with its sign
  // and its far flag, and the bank saturates it.
  for (genvar p = 0; p < LANES; p++) begin : g_lane
    assign ev_kind[2*p +: 2]   = raw_kind[p];
    assign ev_path[10*p +: 10] = raw_path[p];
    assign ev_a[40*p +: 40]    = raw_payload[p][39:0];
    assign ev_b[40*p +: 40]    = raw_payload[p][79:40];
  end

endmodule
