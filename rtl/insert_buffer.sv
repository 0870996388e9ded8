// ============================================================================
// insert_buffer.sv  Transmit message entries and stale paths
// ============================================================================
module insert_buffer #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic [NUM_BANKS-1:0]          bank_req,
  input  logic [ROW_BITS*NUM_BANKS-1:0] bank_row,
  input  logic [ROW_BITS*NUM_BANKS-1:0] bank_next_row,
  input  logic [40*NUM_BANKS-1:0]       bank_t1,
  input  logic [40*NUM_BANKS-1:0]       bank_t2,
  input  logic [8*NUM_BANKS-1:0]        bank_tag,
  output logic [NUM_BANKS-1:0]          bank_grant,
  input  logic [NUM_BANKS-1:0]          sched_req,
  input  logic [ROW_BITS*NUM_BANKS-1:0] sched_row,
  input  logic [ROW_BITS*NUM_BANKS-1:0] sched_next_row,
  input  logic [NUM_BANKS-1:0]          sched_kind,
  output logic [NUM_BANKS-1:0]          sched_grant,
  output logic [15:0]                   ent_ready,
  output logic [ROW_BITS*16-1:0]        ent_row,
  output logic [31:0]                   ent_message,
  output logic [767:0]                  ent_value,
  input  logic [15:0]                   ent_sent,
  input  logic [15:0]                   ent_capture,
  input  logic [15:0]                   ent_capture_high,
  input  logic [39:0]                   stamp_low,
  output logic [4:0]                    missed_count
);

  localparam int         ENTRIES     = 16;
  localparam int         SLOTS       = ENTRIES / NUM_BANKS;
  localparam int         ROWS        = 1 << ROW_BITS;
  // The inserter holds an entry off in the cycle of its registered send
  // itself, so one more cycle here gives the two-cycle gap between blocks.
  localparam logic [1:0] HOLD_CYCLES = 2'd1;

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [15:0] valid;
  logic [15:0] second_half;
  logic [15:0] reply;
  logic [ROW_BITS-1:0] row [ENTRIES];
  logic [15:0] alloc_write;
  logic [15:0] completes;
  logic [15:0] expires;
  logic [15:0] now;
  logic        low_at_end;
  logic [39:0] stamp_held;

  logic [ROW_BITS-1:0]  alloc_row [NUM_BANKS];
  logic [NUM_BANKS-1:0] alloc_reply;
  logic [NUM_BANKS-1:0] alloc_one_way;

  // Capture stamp
  // The stamp of a DMR-1 is registered once for all entries, and T3 - T2 is
  // formed from it in the next cycle.
  always_ff @(posedge clk) begin
    stamp_held <= stamp_low;
  end

  assign low_at_end = stamp_held[31:0] == 32'd999_999_999;

  // Grant time base
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // ==========================================================================
  // Allocation per bank
  // ==========================================================================
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [ROW_BITS-1:0] reply_row;
    logic [ROW_BITS-1:0] request_row;
    logic [SLOTS-1:0]    bank_valid;
    logic [SLOTS-1:0]    reply_match;
    logic [SLOTS-1:0]    request_match;
    logic                reply_stale;
    logic                request_stale;
    logic [SLOTS-1:0]    last_free;
    logic [SLOTS-1:0]    reply_allowed;
    logic [SLOTS-1:0]    request_allowed;
    logic [SLOTS-1:0]    reply_pick;
    logic [SLOTS-1:0]    request_pick;

    assign reply_row   = bank_row[ROW_BITS*b +: ROW_BITS];
    assign request_row = sched_row[ROW_BITS*b +: ROW_BITS];
    assign bank_valid  = valid[SLOTS*b +: SLOTS];

    // Path match a cycle ahead
    // Each requester's row is known in the cycle before its request, and the
    // other requester cannot allocate in both cycles, so the match is taken
    // then against the entries that stay, plus that cycle's allocation by
    // the other requester, and the grant starts from flops.
    logic [ROW_BITS-1:0] reply_ahead_row;
    logic [ROW_BITS-1:0] request_ahead_row;
    logic [SLOTS-1:0]    staying;
    logic                reply_held;
    logic                request_held;

    assign reply_ahead_row   = bank_next_row[ROW_BITS*b +: ROW_BITS];
    assign request_ahead_row = sched_next_row[ROW_BITS*b +: ROW_BITS];
    assign staying           = bank_valid & ~completes[SLOTS*b +: SLOTS] & ~expires[SLOTS*b +: SLOTS];

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign reply_match[s]   = staying[s] & (row[SLOTS*b+s] == reply_ahead_row);
      assign request_match[s] = staying[s] & (row[SLOTS*b+s] == request_ahead_row);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        reply_held   <= 1'b0;
        request_held <= 1'b0;
      end else begin
        reply_held   <= (|reply_match) | (sched_grant[b] & (request_row == reply_ahead_row));
        request_held <= (|request_match) | (bank_grant[b] & (reply_row == request_ahead_row));
      end
    end

    // Stale paths may take only the last entry
    assign last_free       = {~bank_valid[SLOTS-1], {(SLOTS-1){1'b0}}};
    assign reply_allowed   = reply_stale ? last_free : ~bank_valid;
    assign request_allowed = request_stale ? last_free : ~bank_valid;

    // Lowest allowed entry
    assign reply_pick   = reply_allowed & ~(reply_allowed - 1'b1);
    assign request_pick = request_allowed & ~(request_allowed - 1'b1);

    // Bank wins
    assign bank_grant[b]  = bank_req[b] & ~reply_held & (|reply_allowed);
    assign sched_grant[b] = sched_req[b] & ~bank_grant[b] & ~request_held & (|request_allowed);

    assign alloc_write[SLOTS*b +: SLOTS] = ({SLOTS{bank_grant[b]}} & reply_pick) | ({SLOTS{sched_grant[b]}} & request_pick);
    assign alloc_row[b]          = bank_grant[b] ? reply_row : request_row;
    assign alloc_reply[b]        = bank_grant[b];
    assign alloc_one_way[b]      = sched_kind[b];

    // ------------------------------------------------------------------------
    // Stale marks
    // ------------------------------------------------------------------------
    // Grants of one bank fall in different cycles, so at most one of its
    // entries expires in a cycle. A stale path holds only the last entry,
    // so only that entry's completion can clear a set mark.
    localparam int HIGH = ROWS / 16;

    logic [ROWS-1:0]     marks;
    logic                marks_clk;
    logic                mark_set;
    logic [ROW_BITS-1:0] mark_set_row;
    logic                mark_clear;
    logic [ROW_BITS-1:0] mark_clear_row;
    logic [HIGH-1:0]     set_high;
    logic [15:0]         set_low;
    logic [HIGH-1:0]     clear_high;
    logic [15:0]         clear_low;

    always_comb begin
      mark_set     = 1'b0;
      mark_set_row = row[SLOTS*b];
      for (int s = 0; s < SLOTS; s++) begin
        if (expires[SLOTS*b+s]) begin
          mark_set     = 1'b1;
          mark_set_row = row[SLOTS*b+s];
        end
      end
    end

    assign mark_clear     = completes[SLOTS*b+SLOTS-1];
    assign mark_clear_row = row[SLOTS*b+SLOTS-1];

    // Reset clears every mark through the clear decoder, which saves a gate
    // on each mark.
    always_comb begin
      for (int k = 0; k < HIGH; k++) begin
        set_high[k]   = mark_set & ~rst & (mark_set_row[ROW_BITS-1:4] == (ROW_BITS-4)'(k));
        clear_high[k] = (mark_clear & (mark_clear_row[ROW_BITS-1:4] == (ROW_BITS-4)'(k))) | rst;
      end
      for (int k = 0; k < 16; k++) begin
        set_low[k]   = mark_set_row[3:0] == 4'(k);
        clear_low[k] = (mark_clear_row[3:0] == 4'(k)) | rst;
      end
    end

    clock_gate u_marks_gate (
      .clk         (clk),
      .enable      (mark_set | mark_clear | rst),
      .test_enable (test_enable),
      .gated_clk   (marks_clk)
    );

    always_ff @(posedge marks_clk) begin
      for (int i = 0; i < ROWS; i++) begin
        marks[i] <= (set_high[i/16] & set_low[i%16]) | (marks[i] & ~(clear_high[i/16] & clear_low[i%16]));
      end
    end

    // ------------------------------------------------------------------------
    // Mark lookup
    // ------------------------------------------------------------------------
    // Each requester's row is known a cycle before its request, so its mark
    // is read then and kept current with that cycle's writes. This keeps the
    // mark read out of the grant. Both requesters also hold that row for the
    // cycle before, so the read is split: the row's group of 16 marks is
    // taken in the first cycle and one mark of it in the second, each kept
    // current with its own cycle's writes.
    logic [ROW_BITS-1:0] reply_next_row;
    logic [ROW_BITS-1:0] request_next_row;
    logic [15:0]         reply_group;
    logic [15:0]         request_group;
    logic                reply_mark;
    logic                request_mark;

    function automatic logic written(input logic current, input logic [ROW_BITS-1:0] address);
      return (mark_set & (mark_set_row == address)) | (current & ~(mark_clear & (mark_clear_row == address)));
    endfunction

    function automatic logic [15:0] group_written(input logic [ROW_BITS-5:0] group);
      logic [15:0] result;
      for (int k = 0; k < 16; k++) begin
        result[k] = written(marks[16*group+k], {group, 4'(k)});
      end
      return result;
    endfunction

    assign reply_next_row   = bank_next_row[ROW_BITS*b +: ROW_BITS];
    assign request_next_row = sched_next_row[ROW_BITS*b +: ROW_BITS];

    always_ff @(posedge clk) begin
      reply_group   <= group_written(reply_next_row[ROW_BITS-1:4]);
      request_group <= group_written(request_next_row[ROW_BITS-1:4]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        reply_mark   <= 1'b0;
        request_mark <= 1'b0;
      end else begin
        reply_mark   <= written(reply_group[reply_next_row[3:0]], reply_next_row);
        request_mark <= written(request_group[request_next_row[3:0]], request_next_row);
      end
    end

    assign reply_stale   = reply_mark;
    assign request_stale = request_mark;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int BANK = e / SLOTS;

    logic [1:0]          hold_off;
    logic                capture;
    logic                capture_held;
    logic                capture_high;
    logic                payload_clk;
    logic                first_clk;
    logic [15:0]         grant_time;
    logic                expiry_due;
    logic [ROW_BITS-1:0] entry_row;
    logic                entry_reply;
    logic                entry_one_way;
    logic [7:0]          entry_tag;
    logic [39:0]         entry_first;
    logic [39:0]         entry_t2;
    logic                rolled;
    logic                near;
    logic [7:0]          seconds;
    logic [32:0]         nanoseconds;
    logic [39:0]         difference;

    // The grant time is compared with the next count and registered, so the
    // expiry starts from a flop. A grant moves the grant time, so the flag is
    // cleared in the cycle of the grant.
    always_ff @(posedge clk) begin
      if (rst) begin
        expiry_due <= 1'b0;
      end else begin
        expiry_due <= ~alloc_write[e] & (grant_time == now + 16'd1);
      end
    end

    assign completes[e] = valid[e] & ent_sent[e] & (~reply[e] | second_half[e]);
    assign expires[e]   = valid[e] & ~completes[e] & expiry_due;
    // Only a free entry is allocated, so a capture, which needs a valid
    // entry, never meets an allocation, and the grant stays off the payload
    // select.
    assign capture      = capture_held & second_half[e] & valid[e];

    // Control
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[e]       <= 1'b0;
        second_half[e] <= 1'b0;
        hold_off       <= 2'd0;
      end else if (alloc_write[e]) begin
        valid[e]       <= 1'b1;
        second_half[e] <= 1'b0;
        hold_off       <= 2'd0;
      end else begin
        if (completes[e] | expires[e]) begin
          valid[e] <= 1'b0;
        end
        if (ent_sent[e]) begin
          second_half[e] <= 1'b1;
          hold_off       <= HOLD_CYCLES;
        end else if (hold_off != 2'd0) begin
          hold_off <= hold_off - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        capture_held <= 1'b0;
      end else begin
        capture_held <= ent_capture[e];
      end
    end

    always_ff @(posedge clk) begin
      capture_high <= ent_capture_high[e];
    end

    // Raw T3 - T2
    // The stamps of one word span less than a nanosecond, so the lane that
    // sent DMR-1 carries lane 0's stamp or one nanosecond more. The
    // difference is taken from lane 0's stamp and kept raw, with the extra
    // nanosecond, the seconds difference and its class, and the inserter
    // completes it when DMR-2 is built. When lane 0's stamp is the last
    // nanosecond of a second, the extra nanosecond starts the next second, so
    // the seconds range that gives an exact result moves down by one.
    assign rolled      = capture_high & low_at_end;
    assign seconds     = stamp_held[39:32] - entry_t2[39:32];
    assign nanoseconds = {1'b0, stamp_held[31:0]} - {1'b0, entry_t2[31:0]};
    assign near        = rolled ? (seconds == 8'hFE) | (seconds == 8'hFF) | (seconds == 8'h00)
                                : (seconds == 8'hFF) | (seconds == 8'h00) | (seconds == 8'h01);

    assign difference[39:38] = 2'd0;
    assign difference[37]    = capture_high;
    assign difference[36]    = seconds[7];
    assign difference[35]    = ~near;
    assign difference[34:33] = seconds[1:0];
    assign difference[32:0]  = nanoseconds;

    // Payload
    // Payload flops take no reset, because nothing reads them while the
    // entry is free.
    clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (alloc_write[e]),
      .test_enable (test_enable),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      grant_time    <= now;
      entry_row     <= alloc_row[BANK];
      entry_reply   <= alloc_reply[BANK];
      entry_one_way <= alloc_one_way[BANK];
      entry_tag     <= bank_tag[8*BANK +: 8];
      entry_t2      <= bank_t2[40*BANK +: 40];
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (alloc_write[e] | capture),
      .test_enable (test_enable),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      entry_first <= capture ? difference : bank_t1[40*BANK +: 40];
    end

    assign row[e]   = entry_row;
    assign reply[e] = entry_reply;

    // Outputs to the inserter
    assign ent_ready[e]                    = valid[e] & (hold_off == 2'd0);
    assign ent_row[ROW_BITS*e +: ROW_BITS] = entry_row;
    assign ent_message[2*e +: 2]           = entry_reply ? {1'b1, second_half[e]} : {1'b0, ~entry_one_way};
    assign ent_value[48*e +: 48]           = {entry_tag, entry_first};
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
