// ============================================================================
// timestamp_unit.sv  Core time, time-of-day lock and stamps
// ============================================================================
module timestamp_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         tod_clk,
  input  logic         tod_rst,
  input  logic         tod_rst_in_core,
  input  logic         core_rst_in_tod,
  input  logic [79:0]  tod_time,
  input  logic         tod_valid,
  output logic         time_locked,
  output logic         tod_jump,
  output logic [383:0] rx_stamp,
  output logic [383:0] tx_stamp
);

  localparam logic [31:0] NS_LAST = 32'd999_999_999;

  // ==========================================================================
  // Time-of-day side
  // ==========================================================================
  logic        tod_side_reset;
  logic        request;
  logic        ack_in_tod;
  logic        tod_take;
  logic [79:0] tod_held;

  assign tod_side_reset = tod_rst | core_rst_in_tod;
  assign tod_take       = tod_valid & ~request & ~ack_in_tod;

  always_ff @(posedge tod_clk) begin
    if (tod_side_reset) begin
      request <= 1'b0;
    end else if (request & ack_in_tod) begin
      request <= 1'b0;
    end else if (tod_take) begin
      request <= 1'b1;
    end
  end

  // Held sample, no reset: it is read only while the request is up
  always_ff @(posedge tod_clk) begin
    if (~tod_side_reset & tod_take) begin
      tod_held <= tod_time;
    end
  end

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================
  logic core_side_reset;
  logic request_in_core;
  logic acknowledge;

  assign core_side_reset = rst | tod_rst_in_core;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst      (core_side_reset),
    .data_in  (request),
    .data_out (request_in_core)
  );

  sync_cell u_acknowledge_sync (
    .clk      (tod_clk),
    .rst      (tod_side_reset),
    .data_in  (acknowledge),
    .data_out (ack_in_tod)
  );

  // ==========================================================================
  // Sample capture and latency offset
  // ==========================================================================
  logic        capture;
  logic        sample_valid;
  logic [47:0] sample_sec;
  logic [31:0] sample_ns;
  logic        sample_wrap;
  logic        adjust_valid;
  logic [47:0] adjust_sec;
  logic [31:0] adjust_ns;

  assign capture = request_in_core & ~acknowledge;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      acknowledge  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      acknowledge  <= request_in_core;
      sample_valid <= capture;
    end
  end

  // The held sample is stable while the request is up, so this path is a
  // crossing with a multicycle budget, not a synchronous transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_sec <= 48'd0;
      sample_ns  <= 32'd0;
    end else if (capture) begin
      sample_sec <= tod_held[79:32];
      sample_ns  <= tod_held[31:0];
    end
  end

  logic [31:0] adjust_ns_next;

  // Add 48 ninths, which is 5 ns and 3 ninths. The second wraps only from the
  // last five nanoseconds, and 10^9 is a multiple of 8, so the wrapped value
  // is the low three bits plus five.
  assign sample_wrap = sample_ns >= 32'd999_999_995;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      adjust_valid <= 1'b0;
    end else begin
      adjust_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adjust_sec <= 48'd0;
      adjust_ns  <= 32'd0;
    end else if (sample_valid) begin
      adjust_sec <= sample_sec + {47'd0, sample_wrap};
      adjust_ns  <= adjust_ns_next;
    end
  end

  // Compare bounds
  // The seconds of core time one below, equal to and one above the sample,
  // and the nanosecond bounds of each case, are registered with the sample,
  // so the jump check against core time needs only equality and magnitude
  // compares. Core time is compared in the cycle before the load, 8 ninths
  // short of the loaded value, so the 8 ns window runs from 9 ns below to
  // 7 ns above the adjusted nanoseconds.
  localparam logic signed [33:0] NEAR_BELOW_NS = 34'sd9;
  localparam logic signed [33:0] NEAR_ABOVE_NS = 34'sd7;
  localparam logic signed [33:0] SECOND_NS     = 34'sd1_000_000_000;

  logic [47:0]        sec_below;
  logic [47:0]        sec_above;
  logic signed [33:0] same_low;
  logic signed [33:0] same_high;
  logic signed [33:0] below_low;
  logic signed [33:0] above_high;

  assign adjust_ns_next = sample_wrap ? {29'd0, 3'(sample_ns[2:0] + 3'd5)} : sample_ns + 32'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_below  <= 48'd0;
      sec_above  <= 48'd0;
      same_low   <= 34'sd0;
      same_high  <= 34'sd0;
      below_low  <= 34'sd0;
      above_high <= 34'sd0;
    end else if (sample_valid) begin
      sec_below  <= sample_sec + {47'd0, sample_wrap} - 48'd1;
      sec_above  <= sample_sec + {47'd0, sample_wrap} + 48'd1;
      same_low   <= $signed({2'b00, adjust_ns_next}) - NEAR_BELOW_NS;
      same_high  <= $signed({2'b00, adjust_ns_next}) + NEAR_ABOVE_NS;
      below_low  <= $signed({2'b00, adjust_ns_next}) + SECOND_NS - NEAR_BELOW_NS;
      above_high <= $signed({2'b00, adjust_ns_next}) - SECOND_NS + NEAR_ABOVE_NS;
    end
  end

  // ==========================================================================
  // Lock and jump
  // ==========================================================================
  // A sample and core time on either side of a second boundary are compared
  // across it, so a small difference there is not taken for a jump. Core
  // time is near when it is within 8 ns of the sample in the same second, or
  // within 8 ns across the boundary in the second below or above.
  logic [47:0]        time_sec;
  logic [31:0]        time_ns;
  logic [3:0]         time_ninth;
  logic signed [33:0] time_ns_signed;
  logic               near_same;
  logic               near_ahead;
  logic               near_behind;
  logic               far;
  logic               load;

  assign time_ns_signed = $signed({2'b00, time_ns});
  assign near_same      = (time_sec == adjust_sec) & (time_ns_signed >= same_low) & (time_ns_signed <= same_high);
  assign near_ahead     = (time_sec == sec_below) & (time_ns_signed >= below_low);
  assign near_behind    = (time_sec == sec_above) & (time_ns_signed <= above_high);
  assign far            = ~(near_same | near_ahead | near_behind);
  assign load           = adjust_valid & (~time_locked | far);

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      time_locked <= 1'b0;
      tod_jump    <= 1'b0;
    end else begin
      tod_jump <= adjust_valid & time_locked & far;
      if (adjust_valid) begin
        time_locked <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Core time
  // ==========================================================================
  logic ns_last;

  assign ns_last = time_ns == NS_LAST;

  // Eight ninths a cycle: the ninth count steps down by one and the
  // nanosecond up by one, except from 0, which goes to 8 without a carry.
  always_ff @(posedge clk) begin
    if (rst) begin
      time_sec   <= 48'd0;
      time_ns    <= 32'd0;
      time_ninth <= 4'd0;
    end else if (load) begin
      time_sec   <= adjust_sec;
      time_ns    <= adjust_ns;
      time_ninth <= 4'd3;
    end else if (time_ninth == 4'd0) begin
      time_ninth <= 4'd8;
    end else begin
      time_ninth <= time_ninth - 4'd1;
      if (ns_last) begin
        time_ns  <= 32'd0;
        time_sec <= time_sec + 48'd1;
      end else begin
        time_ns <= time_ns + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Stamp candidates
  // ==========================================================================
  // Candidate k holds core time plus k + 1 nanoseconds. The stamps leave two
  // cycles after this stage, so Rx stamps are 8 ninths and Tx stamps 24
  // ninths ahead of the time used here, and every rounded stamp falls one to
  // four nanoseconds ahead of it.
  logic [31:0] candidate_ns  [4];
  logic [15:0] candidate_sec [4];
  logic [1:0]  rx_index [8];
  logic [1:0]  tx_index [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        candidate_ns[k]  <= 32'd0;
        candidate_sec[k] <= 16'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (time_ns >= 32'(1_000_000_000 - k - 1)) begin
          candidate_ns[k]  <= {29'd0, 3'(time_ns[2:0] + 3'(k + 1))};
          candidate_sec[k] <= time_sec[15:0] + 16'd1;
        end else begin
          candidate_ns[k]  <= time_ns + 32'(k + 1);
          candidate_sec[k] <= time_sec[15:0];
        end
      end
    end
  end

  // Lane selects
  // Rounding to the nearest nanosecond adds four ninths and truncates, so the
  // nanosecond offset is (ninth + offset + lane + 4) / 9, always at least one.
  logic [5:0] rx_sum [8];
  logic [5:0] tx_sum [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rx_sum[p] = {2'd0, time_ninth} + 6'(8 + p + 4);
      tx_sum[p] = {2'd0, time_ninth} + 6'(24 + p + 4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        rx_index[p] <= 2'd0;
        tx_index[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        rx_index[p] <= 2'(rx_sum[p] >= 6'd18) + 2'(rx_sum[p] >= 6'd27) + 2'(rx_sum[p] >= 6'd36);
        tx_index[p] <= 2'(tx_sum[p] >= 6'd18) + 2'(tx_sum[p] >= 6'd27) + 2'(tx_sum[p] >= 6'd36);
      end
    end
  end

  // ==========================================================================
  // Stamp outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_stamp <= 384'd0;
      tx_stamp <= 384'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        rx_stamp[48*p +: 48] <= {candidate_sec[rx_index[p]], candidate_ns[rx_index[p]]};
        tx_stamp[48*p +: 48] <= {candidate_sec[tx_index[p]], candidate_ns[tx_index[p]]};
      end
    end
  end

endmodule
