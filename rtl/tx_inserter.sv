// ============================================================================
// tx_inserter.sv  OAM block insertion into Tx idles
// ============================================================================
module tx_inserter #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [527:0]           tx_in_block,
  input  logic [79:0]            tx_in_path,
  input  logic [7:0]             tx_in_valid,
  output logic [527:0]           tx_out_block,
  output logic [79:0]            tx_out_path,
  output logic [7:0]             tx_out_valid,
  input  logic [383:0]           tx_stamp,
  input  logic                   tx_enable,
  input  logic [15:0]            ent_ready,
  input  logic [ROW_BITS*16-1:0] ent_row,
  input  logic [31:0]            ent_message,
  input  logic [767:0]           ent_value,
  output logic [15:0]            ent_sent,
  output logic [15:0]            ent_capture,
  output logic [15:0]            ent_capture_high,
  output logic [3:0]             sent_count
);

  localparam int LANES   = 8;
  localparam int ENTRIES = 16;
  localparam int SLOTS   = ENTRIES / NUM_BANKS;

  localparam logic [65:0] IDLE     = {56'h0, 8'h1E, 2'b10};
  localparam logic [3:0]  OAM_CODE = 4'hC;
  localparam logic [9:0]  OAM_TYPE = {8'h4B, 2'b10};

  localparam logic [1:0] MESSAGE_DMR1 = 2'd2;
  localparam logic [1:0] MESSAGE_DMR2 = 2'd3;

  localparam logic [39:0]        SAT_POS = 40'h7F_FFFF_FFFF;
  localparam logic [39:0]        SAT_NEG = 40'h80_0000_0001;
  localparam logic signed [33:0] SECOND  = 34'sd1000000000;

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
  logic [527:0] build_next;
  logic [527:0] output_next;

  always_ff @(posedge clk) begin
    input_block  <= tx_in_block;
    input_path   <= tx_in_path;
    input_valid  <= tx_in_valid;
    match_block  <= input_block;
    match_path   <= input_path;
    match_valid  <= input_valid;
    build_block  <= build_next;
    build_path   <= match_path;
    build_valid  <= match_valid;
    tx_out_block <= output_next;
    tx_out_path  <= build_path;
    tx_out_valid <= build_valid;
  end

  // ==========================================================================
  // Match
  // ==========================================================================
  // Each entry compares its path once per position, and the lowest idle
  // position of its path takes it. A path holds at most one entry, so a
  // position is taken by at most one entry. The send is registered before
  // it reaches the insert buffer, to keep the match out of its allocation,
  // so an entry that sent is held off here for the one cycle in which the
  // buffer does not know of the send yet.
  //
  // The idle compare is the slow input, so everything else is formed beside
  // it: the entry that matches each position's path, and which lower
  // positions carry the same path. A position then takes its entry when it
  // is idle and no lower idle position has its path.
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] first;
  logic [15:0]      sent_next;
  logic [LANES-1:0] ready_match [ENTRIES];
  logic [LANES-1:0] same_path   [LANES];
  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] lane_take;
  logic [3:0]       lane_entry   [LANES];
  logic [1:0]       lane_message [LANES];

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      candidate[p] = tx_enable & input_valid[p] & (input_block[66*p +: 66] == IDLE);
      for (int q = 0; q < LANES; q++) begin
        same_path[p][q] = (q < p) && (input_path[10*q +: 10] == input_path[10*p +: 10]);
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < LANES; p++) begin
        ready_match[e][p] = ent_ready[e] & ~ent_sent[e]
                          & (input_path[10*p +: BANK_BITS] == BANK_BITS'(e / SLOTS))
                          & (ent_row[ROW_BITS*e +: ROW_BITS] == input_path[10*p+BANK_BITS +: ROW_BITS]);
      end
      sent_next[e] = |(ready_match[e] & candidate);
    end

    for (int p = 0; p < LANES; p++) begin
      first[p]        = candidate[p] & ~(|(same_path[p] & candidate));
      lane_match[p]   = 1'b0;
      lane_entry[p]   = 4'd0;
      lane_message[p] = 2'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (ready_match[e][p]) begin
          lane_match[p]   = 1'b1;
          lane_entry[p]   = lane_entry[p] | 4'(e);
          lane_message[p] = lane_message[p] | ent_message[2*e +: 2];
        end
      end
      lane_take[p] = first[p] & lane_match[p];
    end
  end

  logic [LANES-1:0] match_take;
  logic [3:0]       match_entry   [LANES];
  logic [1:0]       match_message [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      match_take <= '0;
      ent_sent   <= '0;
    end else begin
      match_take <= lane_take;
      ent_sent   <= sent_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      match_entry[p]   <= lane_entry[p];
      match_message[p] <= lane_message[p];
    end
  end

  assign sent_count = 4'($countones(match_take));

  // ==========================================================================
  // Build
  // ==========================================================================
  // The entry is read one cycle after its match. Its value is still in
  // place, because a DMR-1 entry stores T3 - T2 three cycles after its send
  // and a completed entry is freed only at the end of this cycle.
  logic [LANES-1:0] request_next;
  logic [LANES-1:0] first_next;

  for (genvar p = 0; p < LANES; p++) begin : g_build
    logic [47:0]        value;
    logic [47:0]        message_value;
    logic signed [33:0] correction;
    logic signed [33:0] nanoseconds;
    logic [39:0]        difference;

    always_comb begin
      value = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        value = value | ((match_entry[p] == 4'(e)) ? ent_value[48*e +: 48] : '0);
      end
    end

    // T3 - T2 from its raw form
    always_comb begin
      case (value[34:33])
        2'b01:   correction = SECOND;
        2'b10:   correction = -2 * SECOND;
        2'b11:   correction = -SECOND;
        default: correction = 34'sd0;
      endcase
    end

    assign nanoseconds = {value[32], value[32:0]} + correction + {33'd0, value[37]};

    always_comb begin
      if (value[35]) begin
        difference = value[36] ? SAT_NEG : SAT_POS;
      end else begin
        difference = 40'(nanoseconds);
      end
    end

    assign message_value = (match_message[p] == MESSAGE_DMR2) ? {value[47:40], difference} : value;

    always_comb begin
      build_next[66*p +: 66] = match_block[66*p +: 66];
      if (match_take[p]) begin
        build_next[66*p +: 66] = {message_value, OAM_CODE, {2'b00, match_message[p]} + 4'd1, OAM_TYPE};
      end
    end

    assign request_next[p] = match_take[p] & ~match_message[p][1];
    assign first_next[p]   = match_take[p] & (match_message[p] == MESSAGE_DMR1);
  end

  logic [LANES-1:0] build_request;
  logic [LANES-1:0] build_first;
  logic [3:0]       build_entry [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      build_request <= '0;
      build_first   <= '0;
    end else begin
      build_request <= request_next;
      build_first   <= first_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      build_entry[p] <= match_entry[p];
    end
  end

  // ==========================================================================
  // Output stage with transmit stamp
  // ==========================================================================
  // A lane whose stamp differs from lane 0's in bit 0 is one nanosecond ahead.
  logic [LANES-1:0] lane_high;

  always_comb begin
    output_next = build_block;
    for (int p = 0; p < LANES; p++) begin
      lane_high[p] = tx_stamp[48*p] ^ tx_stamp[0];
      if (build_request[p]) begin
        output_next[66*p+18 +: 48] = tx_stamp[48*p +: 48];
      end
    end
  end

  // T3 capture of each DMR-1
  always_comb begin
    ent_capture      = '0;
    ent_capture_high = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (build_first[p] && build_entry[p] == 4'(e)) begin
          ent_capture[e]      = 1'b1;
          ent_capture_high[e] = lane_high[p];
        end
      end
    end
  end

endmodule
