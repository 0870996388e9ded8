// ============================================================================
// tx_scheduler.sv  Request scheduler and SRAM C owner
// ============================================================================
module tx_scheduler #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                tx_enable,
  output logic                sweep_busy,
  output logic                sched_req,
  output logic [ROW_BITS-1:0] sched_row,
  output logic [ROW_BITS-1:0] sched_next_row,
  output logic                sched_kind,
  input  logic                sched_grant,
  input  logic                mark_valid,
  input  logic [ROW_BITS-1:0] mark_row,
  output logic                fetch_valid,
  output logic [ROW_BITS-1:0] fetch_row,
  input  logic                fetch_ack,
  input  logic                creg_req,
  input  logic                creg_write,
  input  logic [ROW_BITS-1:0] creg_row,
  input  logic [21:0]         creg_wdata,
  output logic                creg_done,
  output logic [22:0]         creg_rdata
);

  // Rows interleave over the SRAMs on their low bit, and a visit starts
  // every VISIT_CYCLES, so each SRAM still sees one visit every four cycles
  // and a scan of all rows takes 1,024 cycles.
  localparam int SRAMS        = 4 / NUM_BANKS;
  localparam int ROWS         = 256 * SRAMS;
  localparam int VISIT_CYCLES = 4 / SRAMS;

  function automatic int sram_of(input logic [ROW_BITS-1:0] row);
    return int'(row) % SRAMS;
  endfunction

  // ==========================================================================
  // Sweep
  // ==========================================================================
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_row  <= 8'd0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Visit stages, rows and tick
  // ==========================================================================
  // With two SRAMs the visits of two rows overlap by two cycles. Each stage
  // carries its own row, so one set of stage registers serves both.
  logic [1:0]          slot;
  logic                slot_read;
  logic                slot_data;
  logic                slot_decide;
  logic                slot_write;
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] data_row;
  logic [ROW_BITS-1:0] decide_row;
  logic [ROW_BITS-1:0] write_row;
  logic [15:0]         tick;

  assign slot_read = ~sweep_busy & (int'(slot) % VISIT_CYCLES == 0);

  always_ff @(posedge clk) begin
    if (rst || sweep_busy) begin
      slot        <= 2'd0;
      slot_data   <= 1'b0;
      slot_decide <= 1'b0;
      slot_write  <= 1'b0;
      read_row    <= '0;
      tick        <= 16'd0;
    end else begin
      slot        <= slot + 2'd1;
      slot_data   <= slot_read;
      slot_decide <= slot_data;
      slot_write  <= slot_decide;
      if (slot_read) begin
        read_row <= read_row + 1'b1;
      end
      if (slot_write && write_row == ROW_BITS'(ROWS - 1)) begin
        tick <= tick + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_row   <= '0;
      decide_row <= '0;
      write_row  <= '0;
    end else begin
      data_row   <= read_row;
      decide_row <= data_row;
      write_row  <= decide_row;
    end
  end

  // ==========================================================================
  // SRAM C
  // ==========================================================================
  logic [31:0] sram_rdata [SRAMS];
  logic [22:0] write_word;
  logic        write_granted;
  logic        access_read;
  logic        access_write;
  logic        held_pending;

  // A register access uses its SRAM in cycle v+1 of a visit to that SRAM,
  // which no other visit stage touches.
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        visit_read;
    logic        visit_write;
    logic        access;

    assign visit_read  = slot_read & (sram_of(read_row) == sram);
    assign visit_write = slot_write & (sram_of(write_row) == sram);
    assign access      = (access_read | access_write) & (sram_of(creg_row) == sram);

    always_comb begin
      enable     = visit_read | visit_write | access;
      write      = visit_write | (access & access_write);
      address    = write_row[ROW_BITS-1 -: 8];
      write_data = {9'd0, write_word[22] & ~write_granted, write_word[21:0]};
      if (visit_read) begin
        address = read_row[ROW_BITS-1 -: 8];
      end else if (access) begin
        address = creg_row[ROW_BITS-1 -: 8];
      end
      if (access) begin
        write_data = {9'd0, held_pending, creg_wdata};
      end
      if (sweep_busy) begin
        enable     = 1'b1;
        write      = 1'b1;
        address    = sweep_row;
        write_data = 32'd0;
      end
    end

    sram_256x32 u_sram_c (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (sram_rdata[sram])
    );
  end

  // ==========================================================================
  // Row data and early decode
  // ==========================================================================
  logic [22:0]     data_word;
  logic [22:0]     row_word;
  logic            row_due;
  logic            row_request;
  logic [15:0]     tick_decide;
  logic [15:0]     period_mask;
  logic            phase_hit;
  logic [15:0]     reply_group;
  logic            reply_selected;
  logic            creg_match;
  logic [ROWS-1:0] reply_pending;
  logic            access_free;
  logic            access_started;
  logic            access_returning;
  logic            access_write_wait;
  logic            access_turn;
  logic            access_other;

  // The due check is made on the read data, against the tick as it will be
  // in the decide cycle, so that the request leaves the scheduler from a
  // flop. The tick steps in the write of the last row, which can fall in
  // this cycle.
  assign data_word   = sram_rdata[sram_of(data_row)][22:0];
  assign tick_decide = (slot_write && write_row == ROW_BITS'(ROWS - 1)) ? tick + 16'd1 : tick;
  assign period_mask = ~(16'hFFFF << data_word[5:2]);
  assign phase_hit   = ((tick_decide ^ data_word[21:6]) & period_mask) == 16'd0;

  // Read data is unknown after a cycle without enable, so it is taken only in
  // the cycle right after the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_word       <= 23'd0;
      reply_selected <= 1'b0;
      creg_match     <= 1'b0;
      row_due        <= 1'b0;
      row_request    <= 1'b0;
    end else if (slot_data) begin
      row_word       <= data_word;
      reply_selected <= reply_group[data_row[3:0]];
      creg_match     <= creg_req & (creg_row == data_row) & (access_free | access_write_wait);
      row_due        <= data_word[0] & (data_word[22] | phase_hit);
      row_request    <= data_word[0] & (data_word[22] | phase_hit) & ~reply_group[data_row[3:0]];
    end
  end

  // ==========================================================================
  // Decide
  // ==========================================================================
  logic        row_enable;
  logic        row_kind;
  logic        row_pending;
  logic        due;
  logic        pending_next;
  logic        fetch_spaced;
  logic        post_fetch;

  assign row_enable  = row_word[0];
  assign row_kind    = row_word[1];
  assign row_pending = row_word[22];
  assign due         = row_due;

  // A due row with its pending-reply flop set holds its request back, and
  // the request stays pending. The fetch posted in the same decide cycle
  // asks the insert buffer only in the bank's stage E, and a request granted
  // now would take the entry that the reply needs.
  assign sched_req      = slot_decide & tx_enable & row_request;
  assign sched_row      = decide_row;
  assign sched_next_row = data_row;
  assign sched_kind     = row_kind;

  // A due request that finds the transmit side disabled keeps its old pending
  // bit, so periods that pass while unlocked are not sent in a burst later.
  // A request is written back pending, and the grant, registered beside the
  // word, clears the bit on its way to the SRAM.
  always_comb begin
    pending_next = row_pending;
    if (~row_enable) begin
      pending_next = 1'b0;
    end else if (tx_enable & due) begin
      pending_next = 1'b1;
    end
  end

  assign post_fetch = slot_decide & tx_enable & reply_selected & ~fetch_valid & fetch_spaced;

  // Write-back word
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word    <= 23'd0;
      write_granted <= 1'b0;
    end else if (slot_decide) begin
      write_granted  <= sched_grant;
      write_word[22] <= pending_next;
      if (creg_match & creg_write) begin
        write_word[21:0] <= creg_wdata;
      end else begin
        write_word[21:0] <= row_word[21:0];
      end
    end
  end

  // ==========================================================================
  // Fetch spacing
  // ==========================================================================
  // Decisions come every other cycle with two SRAMs. A fetch is then
  // skipped at the decision after a post, so that fetches take at most
  // every other slot of the bank and events keep the rest.
  if (SRAMS > 1) begin : g_spacing
    logic posted;

    always_ff @(posedge clk) begin
      if (rst) begin
        posted <= 1'b0;
      end else if (slot_decide) begin
        posted <= post_fetch;
      end
    end

    assign fetch_spaced = ~posted;
  end else begin : g_no_spacing
    assign fetch_spaced = 1'b1;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  // An access to the visited row merges into its write-back. Any other row
  // is read in the free cycle v+1 of a visit to its SRAM, and a write puts
  // the row back with its request-pending bit in cycle v+1 of the next such
  // visit. Only a visit to that row could change the bit in between, and
  // such a visit takes the merge.
  assign access_free  = ~access_started;
  assign access_turn  = slot_data & access_other;
  assign access_read  = access_turn & creg_req & access_free;
  assign access_write = access_turn & access_write_wait;

  // The row compare is taken a cycle ahead against the row that enters the
  // data stage, to keep it off the SRAM address. The ring node holds
  // creg_row from the cycle before it raises creg_req until the access ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_other <= 1'b0;
    end else begin
      access_other <= (sram_of(creg_row) == sram_of(read_row)) & (creg_row != read_row);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_started    <= 1'b0;
      access_returning  <= 1'b0;
      access_write_wait <= 1'b0;
      held_pending      <= 1'b0;
    end else begin
      access_returning <= access_read;
      if (access_read) begin
        access_started <= 1'b1;
      end else if (creg_done) begin
        access_started <= 1'b0;
      end
      if (access_returning & creg_write) begin
        access_write_wait <= 1'b1;
        held_pending      <= sram_rdata[sram_of(creg_row)][22];
      end else if (access_write | (slot_decide & creg_match)) begin
        access_write_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      creg_done  <= 1'b0;
      creg_rdata <= 23'd0;
    end else begin
      creg_done <= (slot_decide & creg_match) | (access_returning & ~creg_write) | access_write;
      if (slot_decide & creg_match) begin
        creg_rdata <= row_word;
      end else if (access_returning) begin
        creg_rdata <= sram_rdata[sram_of(creg_row)][22:0];
      end
    end
  end

  // ==========================================================================
  // Pending-reply flops
  // ==========================================================================
  // A mark and a fetch post on the same row in one cycle leave the flop set.
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_pending <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (mark_valid && (mark_row == ROW_BITS'(row))) begin
          reply_pending[row] <= 1'b1;
        end else if (post_fetch && (decide_row == ROW_BITS'(row))) begin
          reply_pending[row] <= 1'b0;
        end
      end
    end
  end

  // Row group lookup
  // The flop of the visited row is read in two steps. In the read cycle the
  // 16 flops of its group are taken, with that cycle's mark and clear
  // applied, so the group holds exactly what the flops hold in the data
  // cycle, and the data cycle picks one of them.
  logic [ROW_BITS-5:0] read_group;
  logic [15:0]         group_now;
  logic                mark_in_group;
  logic                clear_in_group;

  assign read_group     = read_row[ROW_BITS-1:4];
  assign group_now      = reply_pending[16*read_group +: 16];
  assign mark_in_group  = mark_valid & (mark_row[ROW_BITS-1:4] == read_group);
  assign clear_in_group = post_fetch & (decide_row[ROW_BITS-1:4] == read_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_group <= 16'd0;
    end else if (slot_read) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (mark_in_group && (mark_row[3:0] == 4'(bit_index))) begin
          reply_group[bit_index] <= 1'b1;
        end else if (clear_in_group && (decide_row[3:0] == 4'(bit_index))) begin
          reply_group[bit_index] <= 1'b0;
        end else begin
          reply_group[bit_index] <= group_now[bit_index];
        end
      end
    end
  end

  // ==========================================================================
  // Reply fetch
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_row   <= '0;
    end else if (post_fetch) begin
      fetch_valid <= 1'b1;
      fetch_row   <= decide_row;
    end else if (fetch_ack) begin
      fetch_valid <= 1'b0;
    end
  end

endmodule
