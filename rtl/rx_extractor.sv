// ============================================================================
// rx_extractor.sv  Rx OAM delay block removal and event extraction
// ============================================================================
module rx_extractor (
  input  logic         clk,
  input  logic         rst,
  input  logic [527:0] rx_in_block,
  input  logic [79:0]  rx_in_path,
  input  logic [7:0]   rx_in_valid,
  output logic [527:0] rx_out_block,
  output logic [79:0]  rx_out_path,
  output logic [7:0]   rx_out_valid,
  input  logic [383:0] rx_stamp,
  input  logic         events_enable,
  output logic [7:0]   ev_valid,
  output logic [15:0]  ev_kind,
  output logic [79:0]  ev_path,
  output logic [63:0]  ev_tag,
  output logic [319:0] ev_a,
  output logic [319:0] ev_b,
  output logic [3:0]   received_count
);

  localparam int LANES = 8;

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};

  localparam logic [1:0] KIND_ONE_WAY = 2'd0;
  localparam logic [1:0] KIND_DMM     = 2'd1;
  localparam logic [1:0] KIND_DMR1    = 2'd2;

  localparam logic signed [33:0] NS_PER_SECOND = 34'sd1000000000;
  localparam logic signed [33:0] ONE_WAY_LIMIT = 34'sd8388607;
  localparam logic signed [33:0] DMR1_LIMIT    = 34'sd536870911;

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
  // Event capture
  // ==========================================================================
  logic [LANES-1:0] capture_valid;
  logic [1:0]       capture_kind  [LANES];
  logic [9:0]       capture_path  [LANES];
  logic [47:0]      capture_value [LANES];
  logic [39:0]      capture_stamp [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= is_event;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (is_event[p]) begin
        capture_kind[p]  <= in_block[66*p+10 +: 2] - 2'd1;
        capture_path[p]  <= in_path[10*p +: 10];
        capture_value[p] <= in_block[66*p+18 +: 48];
        capture_stamp[p] <= rx_stamp[48*p +: 40];
      end
    end
  end

  // ==========================================================================
  // Raw differences
  // ==========================================================================
  // Both 1DM and DMR-1 take the stamp minus value[39:0], that is
  // {seconds[7:0], nanoseconds} of the local stamp minus the echoed T1.
  logic [LANES-1:0]  raw_valid;
  logic [1:0]        raw_kind         [LANES];
  logic [9:0]        raw_path         [LANES];
  logic [47:0]       raw_value        [LANES];
  logic [39:0]       raw_stamp        [LANES];
  logic signed [7:0] raw_second_delta [LANES];
  logic signed [32:0] raw_ns_delta    [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= '0;
    end else begin
      raw_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (capture_valid[p]) begin
        raw_kind[p]         <= capture_kind[p];
        raw_path[p]         <= capture_path[p];
        raw_value[p]        <= capture_value[p];
        raw_stamp[p]        <= capture_stamp[p];
        raw_second_delta[p] <= capture_stamp[p][39:32] - capture_value[p][39:32];
        raw_ns_delta[p]     <= {1'b0, capture_stamp[p][31:0]} - {1'b0, capture_value[p][31:0]};
      end
    end
  end

  // ==========================================================================
  // Seconds correction
  // ==========================================================================
  logic signed [33:0] correction   [LANES];
  logic [LANES-1:0]   second_near;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      second_near[p] = 1'b1;
      correction[p]  = 34'sd0;
      if (raw_second_delta[p] == 8'sd1) begin
        correction[p] = NS_PER_SECOND;
      end else if (raw_second_delta[p] == -8'sd1) begin
        correction[p] = -NS_PER_SECOND;
      end else if (raw_second_delta[p] != 8'sd0) begin
        second_near[p] = 1'b0;
      end
    end
  end

  logic [LANES-1:0]   exact_valid;
  logic [1:0]         exact_kind     [LANES];
  logic [9:0]         exact_path     [LANES];
  logic [47:0]        exact_value    [LANES];
  logic [39:0]        exact_stamp    [LANES];
  logic [LANES-1:0]   exact_near;
  logic [LANES-1:0]   exact_negative;
  logic signed [33:0] exact_delta    [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      exact_valid <= '0;
    end else begin
      exact_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (raw_valid[p]) begin
        exact_kind[p]     <= raw_kind[p];
        exact_path[p]     <= raw_path[p];
        exact_value[p]    <= raw_value[p];
        exact_stamp[p]    <= raw_stamp[p];
        exact_near[p]     <= second_near[p];
        exact_negative[p] <= raw_second_delta[p][7];
        exact_delta[p]    <= {raw_ns_delta[p][32], raw_ns_delta[p]} + correction[p];
      end
    end
  end

  // ==========================================================================
  // Saturation and event word
  // ==========================================================================
  logic [LANES-1:0] one_way_saturated;
  logic [23:0]      one_way_delay [LANES];
  logic [29:0]      dmr1_delay    [LANES];
  logic [39:0]      event_a       [LANES];
  logic [39:0]      event_b       [LANES];
  logic [7:0]       event_tag     [LANES];

  always_comb begin
    for (int p = 0; p < LANES; p++) begin

      // 1DM, 24 bits with flag
      if (!exact_near[p]) begin
        one_way_saturated[p] = 1'b1;
        one_way_delay[p]     = exact_negative[p] ? -ONE_WAY_LIMIT[23:0] : ONE_WAY_LIMIT[23:0];
      end else if (exact_delta[p] > ONE_WAY_LIMIT) begin
        one_way_saturated[p] = 1'b1;
        one_way_delay[p]     = ONE_WAY_LIMIT[23:0];
      end else if (exact_delta[p] < -ONE_WAY_LIMIT) begin
        one_way_saturated[p] = 1'b1;
        one_way_delay[p]     = -ONE_WAY_LIMIT[23:0];
      end else begin
        one_way_saturated[p] = 1'b0;
        one_way_delay[p]     = exact_delta[p][23:0];
      end

      // DMR-1, 30 bits
      if (!exact_near[p]) begin
        dmr1_delay[p] = exact_negative[p] ? -DMR1_LIMIT[29:0] : DMR1_LIMIT[29:0];
      end else if (exact_delta[p] > DMR1_LIMIT) begin
        dmr1_delay[p] = DMR1_LIMIT[29:0];
      end else if (exact_delta[p] < -DMR1_LIMIT) begin
        dmr1_delay[p] = -DMR1_LIMIT[29:0];
      end else begin
        dmr1_delay[p] = exact_delta[p][29:0];
      end

      // Fields by kind
      case (exact_kind[p])
        KIND_ONE_WAY: begin
          event_a[p]   = {15'd0, one_way_saturated[p], one_way_delay[p]};
          event_b[p]   = 40'd0;
          event_tag[p] = 8'd0;
        end
        KIND_DMM: begin
          event_a[p]   = exact_value[p][39:0];
          event_b[p]   = exact_stamp[p];
          event_tag[p] = 8'd0;
        end
        KIND_DMR1: begin
          event_a[p]   = {10'd0, dmr1_delay[p]};
          event_b[p]   = 40'd0;
          event_tag[p] = exact_value[p][47:40];
        end
        default: begin
          event_a[p]   = exact_value[p][39:0];
          event_b[p]   = 40'd0;
          event_tag[p] = exact_value[p][47:40];
        end
      endcase
    end
  end

  logic [3:0] exact_count;

  always_comb begin
    exact_count = 4'd0;
    for (int p = 0; p < LANES; p++) begin
      exact_count = exact_count + {3'd0, exact_valid[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid       <= '0;
      received_count <= 4'd0;
    end else begin
      ev_valid       <= exact_valid;
      received_count <= exact_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (exact_valid[p]) begin
        ev_kind[2*p +: 2]  <= exact_kind[p];
        ev_path[10*p +: 10] <= exact_path[p];
        ev_tag[8*p +: 8]   <= event_tag[p];
        ev_a[40*p +: 40]   <= event_a[p];
        ev_b[40*p +: 40]   <= event_b[p];
      end
    end
  end

endmodule
