// ============================================================================
// tx_inserter.sv  OAM block insertion into Tx idles
// ============================================================================
module tx_inserter (
  input  logic         clk,
  input  logic         rst,
  input  logic [527:0] tx_in_block,
  input  logic [79:0]  tx_in_path,
  input  logic [7:0]   tx_in_valid,
  output logic [527:0] tx_out_block,
  output logic [79:0]  tx_out_path,
  output logic [7:0]   tx_out_valid,
  input  logic [383:0] tx_stamp,
  input  logic         tx_enable,
  input  logic [15:0]  ent_ready,
  input  logic [159:0] ent_path,
  input  logic [63:0]  ent_type,
  input  logic [767:0] ent_value,
  input  logic [639:0] ent_t2,
  output logic [15:0]  ent_sent,
  output logic [15:0]  ent_t3_valid,
  output logic [639:0] ent_t3_minus_t2,
  output logic [3:0]   sent_count
);

  localparam logic [65:0] IDLE      = {56'h0, 8'h1E, 2'b10};
  localparam logic [11:0] OAM_CODES = {4'hC, 8'h00};
  localparam logic [9:0]  OAM_TYPE  = {8'h4B, 2'b10};
  localparam logic [39:0] SAT_POS   = 40'h7F_FFFF_FFFF;
  localparam logic [39:0] SAT_NEG   = 40'h80_0000_0001;
  localparam logic signed [33:0] SECOND = 34'sd1000000000;

  // ==========================================================================
  // Stream registers
  // ==========================================================================
  // Stream registers take no reset, because Tx latency stays constant in reset.
  logic [527:0] input_block;
  logic [79:0]  input_path;
  logic [7:0]   input_valid;
  logic [527:0] match_block;
  logic [79:0]  match_path;
  logic [7:0]   match_valid;
  logic [527:0] build_block;
  logic [79:0]  build_path;
  logic [7:0]   build_valid;

  // Lane control
  logic [7:0]   match_take;
  logic [31:0]  match_type;
  logic [383:0] match_value;
  logic [319:0] match_t2;
  logic [31:0]  match_entry;
  logic [7:0]   build_request;
  logic [7:0]   build_first;
  logic [319:0] build_t2;
  logic [31:0]  build_entry;

  // ==========================================================================
  // Match
  // ==========================================================================
  logic [7:0]   candidate;
  logic [7:0]   hit [16];
  logic [7:0]   take [16];
  logic [7:0]   lane_take;
  logic [31:0]  lane_type;
  logic [383:0] lane_value;
  logic [319:0] lane_t2;
  logic [31:0]  lane_entry;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      candidate[p] = tx_enable & input_valid[p] & (input_block[66*p +: 66] == IDLE);
    end

    for (int e = 0; e < 16; e++) begin
      for (int p = 0; p < 8; p++) begin
        hit[e][p] = ent_ready[e] & candidate[p] & (ent_path[10*e +: 10] == input_path[10*p +: 10]);
      end
      take[e]     = hit[e] & ~(hit[e] - 8'd1);
      ent_sent[e] = |hit[e];
    end

    lane_take  = '0;
    lane_type  = '0;
    lane_value = '0;
    lane_t2    = '0;
    lane_entry = '0;
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 16; e++) begin
        if (take[e][p]) begin
          lane_take[p]           = 1'b1;
          lane_type[4*p +: 4]    = lane_type[4*p +: 4] | ent_type[4*e +: 4];
          lane_value[48*p +: 48] = lane_value[48*p +: 48] | ent_value[48*e +: 48];
          lane_t2[40*p +: 40]    = lane_t2[40*p +: 40] | ent_t2[40*e +: 40];
          lane_entry[4*p +: 4]   = lane_entry[4*p +: 4] | 4'(e);
        end
      end
    end
  end

  // ==========================================================================
  // Build
  // ==========================================================================
  logic [527:0] build_next;
  logic [7:0]   request_next;
  logic [7:0]   first_next;

  always_comb begin
    build_next = match_block;
    for (int p = 0; p < 8; p++) begin
      request_next[p] = match_take[p] & ((match_type[4*p +: 4] == 4'd1) | (match_type[4*p +: 4] == 4'd2));
      first_next[p]   = match_take[p] & (match_type[4*p +: 4] == 4'd3);
      if (match_take[p]) begin
        build_next[66*p +: 66] = {match_value[48*p +: 48], OAM_CODES[11:8], match_type[4*p +: 4], OAM_TYPE};
      end
    end
  end

  // ==========================================================================
  // Output stage with transmit stamp
  // ==========================================================================
  logic [527:0] output_next;
  logic [319:0] difference;

  always_comb begin
    output_next = build_block;
    for (int p = 0; p < 8; p++) begin
      if (build_request[p]) begin
        output_next[66*p+18 +: 48] = tx_stamp[48*p +: 48];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_lane
    logic [7:0]         seconds;
    logic signed [33:0] nanoseconds;

    assign seconds     = tx_stamp[48*p+32 +: 8] - build_t2[40*p+32 +: 8];
    assign nanoseconds = $signed({2'b00, tx_stamp[48*p +: 32]}) - $signed({2'b00, build_t2[40*p +: 32]});

    always_comb begin
      case (seconds)
        8'h00:   difference[40*p +: 40] = 40'(nanoseconds);
        8'h01:   difference[40*p +: 40] = 40'(nanoseconds + SECOND);
        8'hFF:   difference[40*p +: 40] = 40'(nanoseconds - SECOND);
        default: difference[40*p +: 40] = seconds[7] ? SAT_NEG : SAT_POS;
      endcase
    end
  end

  // T3 - T2 returns two cycles after the send, inside the hold-off
  always_comb begin
    ent_t3_valid    = '0;
    ent_t3_minus_t2 = '0;
    for (int p = 0; p < 8; p++) begin
      if (build_first[p]) begin
        ent_t3_valid[build_entry[4*p +: 4]]              = 1'b1;
        ent_t3_minus_t2[40*build_entry[4*p +: 4] +: 40] = difference[40*p +: 40];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    input_block  <= tx_in_block;
    input_path   <= tx_in_path;
    input_valid  <= tx_in_valid;
    match_block  <= input_block;
    match_path   <= input_path;
    match_valid  <= input_valid;
    match_type   <= lane_type;
    match_value  <= lane_value;
    match_t2     <= lane_t2;
    match_entry  <= lane_entry;
    build_block  <= build_next;
    build_path   <= match_path;
    build_valid  <= match_valid;
    build_t2     <= match_t2;
    build_entry  <= match_entry;
    tx_out_block <= output_next;
    tx_out_path  <= build_path;
    tx_out_valid <= build_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_take    <= 8'd0;
      build_request <= 8'd0;
      build_first   <= 8'd0;
    end else begin
      match_take    <= lane_take;
      build_request <= request_next;
      build_first   <= first_next;
    end
  end

  assign sent_count = 4'($countones(match_take));

endmodule
