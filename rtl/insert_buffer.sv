// ============================================================================
// insert_buffer.sv  Transmit message entries and stale paths
// ============================================================================
module insert_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [3:0]   bank_req,
  input  logic [31:0]  bank_row,
  input  logic [159:0] bank_t1,
  input  logic [159:0] bank_t2,
  input  logic [31:0]  bank_tag,
  output logic [3:0]   bank_grant,
  input  logic [3:0]   sched_req,
  input  logic [31:0]  sched_row,
  input  logic [3:0]   sched_kind,
  output logic [3:0]   sched_grant,
  output logic [15:0]  ent_ready,
  output logic [159:0] ent_path,
  output logic [63:0]  ent_type,
  output logic [767:0] ent_value,
  output logic [639:0] ent_t2,
  input  logic [15:0]  ent_sent,
  input  logic [15:0]  ent_t3_valid,
  input  logic [639:0] ent_t3_minus_t2,
  output logic [4:0]   missed_count
);

  localparam int          NUM_BANKS   = 4;
  localparam int          ENTRIES     = 16;
  localparam logic [1:0]  KIND_REPLY  = 2'd2;
  localparam logic [15:0] AGE_LIMIT   = 16'hFFFF;
  localparam logic [1:0]  HOLD_CYCLES = 2'd2;

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [15:0] valid;
  logic [15:0] second_half;
  logic [15:0] t3_wait;
  logic [1:0]  hold_off [ENTRIES];
  logic [15:0] age [ENTRIES];
  logic [7:0]  row [ENTRIES];
  logic [1:0]  kind [ENTRIES];
  logic [39:0] t1 [ENTRIES];
  logic [39:0] t2 [ENTRIES];
  logic [7:0]  tag [ENTRIES];
  logic [255:0] stale [NUM_BANKS];

  logic [15:0] alloc_write;
  logic [7:0]  alloc_row [NUM_BANKS];
  logic [1:0]  alloc_kind [NUM_BANKS];
  logic [15:0] completes;
  logic [15:0] expires;
  logic [15:0] t3_store;
  logic [3:0]  bank_clk;

  // ==========================================================================
  // Allocation per bank
  // ==========================================================================
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [7:0] reply_row;
    logic [7:0] request_row;
    logic [3:0] bank_valid;
    logic [3:0] reply_match;
    logic [3:0] request_match;
    logic [3:0] reply_allowed;
    logic [3:0] request_allowed;
    logic [3:0] reply_pick;
    logic [3:0] request_pick;
    logic [255:0] marks;

    assign reply_row   = bank_row[8*b +: 8];
    assign request_row = sched_row[8*b +: 8];
    assign bank_valid  = valid[4*b +: 4];

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign reply_match[s]   = bank_valid[s] & (row[4*b+s] == reply_row);
      assign request_match[s] = bank_valid[s] & (row[4*b+s] == request_row);
    end

    // Stale paths may take only the last entry
    assign reply_allowed   = stale[b][reply_row] ? {~bank_valid[3], 3'b000} : ~bank_valid;
    assign request_allowed = stale[b][request_row] ? {~bank_valid[3], 3'b000} : ~bank_valid;

    // Lowest allowed entry
    assign reply_pick   = reply_allowed & ~(reply_allowed - 4'd1);
    assign request_pick = request_allowed & ~(request_allowed - 4'd1);

    // Bank wins
    assign bank_grant[b]  = bank_req[b] & ~(|reply_match) & (|reply_allowed);
    assign sched_grant[b] = sched_req[b] & ~bank_grant[b] & ~(|request_match) & (|request_allowed);

    assign alloc_write[4*b +: 4] = ({4{bank_grant[b]}} & reply_pick) | ({4{sched_grant[b]}} & request_pick);
    assign alloc_row[b]          = bank_grant[b] ? reply_row : request_row;
    assign alloc_kind[b]         = bank_grant[b] ? KIND_REPLY : {1'b0, sched_kind[b]};

    assign stale[b] = marks;

    // Storage clock
    clock_gate u_storage_gate (
      .clk         (clk),
      .enable      ((|alloc_write[4*b +: 4]) | (|t3_store[4*b +: 4]) | (|completes[4*b +: 4]) | (|expires[4*b +: 4]) | rst),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[b])
    );

    // Stale marks
    always_ff @(posedge bank_clk[b]) begin
      if (rst) begin
        marks <= '0;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (expires[4*b+s]) begin
            marks[row[4*b+s]] <= 1'b1;
          end
          if (completes[4*b+s]) begin
            marks[row[4*b+s]] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int          BANK    = e / 4;
    localparam logic [1:0]  BANK_ID = BANK[1:0];
    logic        is_request;
    logic [7:0]  entry_row;
    logic [1:0]  entry_kind;
    logic [39:0] entry_t1;
    logic [39:0] entry_t2;
    logic [7:0]  entry_tag;

    assign is_request   = kind[e] != KIND_REPLY;
    assign completes[e] = valid[e] & ent_sent[e] & (is_request | second_half[e]);
    assign expires[e]   = valid[e] & ~completes[e] & (age[e] == AGE_LIMIT);
    assign t3_store[e]  = ent_t3_valid[e] & t3_wait[e];

    // Control
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[e]       <= 1'b0;
        second_half[e] <= 1'b0;
        t3_wait[e]     <= 1'b0;
        hold_off[e]    <= 2'd0;
        age[e]         <= 16'd0;
      end else if (alloc_write[e]) begin
        valid[e]       <= 1'b1;
        second_half[e] <= 1'b0;
        t3_wait[e]     <= 1'b0;
        hold_off[e]    <= 2'd0;
        age[e]         <= 16'd0;
      end else begin
        if (valid[e]) begin
          age[e] <= age[e] + 16'd1;
        end

        if (ent_sent[e]) begin
          second_half[e] <= 1'b1;
          hold_off[e]    <= HOLD_CYCLES;
        end else if (hold_off[e] != 2'd0) begin
          hold_off[e] <= hold_off[e] - 2'd1;
        end

        if (completes[e] | expires[e]) begin
          valid[e]   <= 1'b0;
          t3_wait[e] <= 1'b0;
        end else if (ent_sent[e] & ~is_request & ~second_half[e]) begin
          t3_wait[e] <= 1'b1;
        end else if (ent_t3_valid[e]) begin
          t3_wait[e] <= 1'b0;
        end
      end
    end

    // Payload
    always_ff @(posedge bank_clk[BANK]) begin
      if (rst) begin
        entry_row  <= 8'd0;
        entry_kind <= 2'd0;
        entry_t1   <= 40'd0;
        entry_t2   <= 40'd0;
        entry_tag  <= 8'd0;
      end else if (alloc_write[e]) begin
        entry_row  <= alloc_row[BANK];
        entry_kind <= alloc_kind[BANK];
        entry_t1   <= bank_t1[40*BANK +: 40];
        entry_t2   <= bank_t2[40*BANK +: 40];
        entry_tag  <= bank_tag[8*BANK +: 8];
      end else if (t3_store[e]) begin
        entry_t2 <= ent_t3_minus_t2[40*e +: 40];
      end
    end

    assign row[e]  = entry_row;
    assign kind[e] = entry_kind;
    assign t1[e]   = entry_t1;
    assign t2[e]   = entry_t2;
    assign tag[e]  = entry_tag;

    // Outputs to the inserter
    assign ent_ready[e]          = valid[e] & (hold_off[e] == 2'd0) & ~t3_wait[e];
    assign ent_path[10*e +: 10]  = {row[e], BANK_ID};
    assign ent_type[4*e +: 4]    = (kind[e] == KIND_REPLY) ? (second_half[e] ? 4'd4 : 4'd3) : (kind[e][0] ? 4'd1 : 4'd2);
    assign ent_value[48*e +: 48] = {tag[e], second_half[e] ? t2[e] : t1[e]};
    assign ent_t2[40*e +: 40]    = t2[e];
  end

  // ==========================================================================
  // Missed count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      missed_count <= 5'd0;
    end else begin
      missed_count <= 5'($countones(expires));
    end
  end

endmodule
