// ============================================================================
// tx_scheduler.sv  Request scheduler and SRAM C owner
// ============================================================================
// The bank index is unused here and kept so that every bank unit takes the
// same parameter.
// verilator lint_off UNUSEDPARAM
module tx_scheduler #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        tx_enable,
  output logic        sweep_busy,
  output logic        sched_req,
  output logic [7:0]  sched_row,
  output logic        sched_kind,
  input  logic        sched_grant,
  input  logic        mark_valid,
  input  logic [7:0]  mark_row,
  output logic        fetch_valid,
  output logic [7:0]  fetch_row,
  input  logic        fetch_ack,
  input  logic        creg_req,
  input  logic        creg_write,
  input  logic [7:0]  creg_row,
  input  logic [21:0] creg_wdata,
  output logic        creg_done,
  output logic [22:0] creg_rdata
);
  // verilator lint_on UNUSEDPARAM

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
  // Visit slot, row and tick
  // ==========================================================================
  logic [1:0]  slot;
  logic [7:0]  visit_row;
  logic [15:0] tick;
  logic        slot_read;
  logic        slot_data;
  logic        slot_decide;
  logic        slot_write;

  assign slot_read   = ~sweep_busy & (slot == 2'd0);
  assign slot_data   = ~sweep_busy & (slot == 2'd1);
  assign slot_decide = ~sweep_busy & (slot == 2'd2);
  assign slot_write  = ~sweep_busy & (slot == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || sweep_busy) begin
      slot      <= 2'd0;
      visit_row <= 8'd0;
      tick      <= 16'd0;
    end else begin
      slot <= slot + 2'd1;
      if (slot_write) begin
        visit_row <= visit_row + 8'd1;
        if (visit_row == 8'd255) begin
          tick <= tick + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // SRAM C
  // ==========================================================================
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic [22:0] write_word;
  logic        access_read;
  logic        access_write;
  logic        held_pending;

  always_comb begin
    sram_enable  = slot_read | slot_write | access_read | access_write;
    sram_write   = slot_write | access_write;
    sram_address = (access_read | access_write) ? creg_row : visit_row;
    sram_wdata   = access_write ? {9'd0, held_pending, creg_wdata} : {9'd0, write_word};
    if (sweep_busy) begin
      sram_enable  = 1'b1;
      sram_write   = 1'b1;
      sram_address = sweep_row;
      sram_wdata   = 32'd0;
    end
  end

  sram_256x32 u_sram_c (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_rdata)
  );

  // ==========================================================================
  // Row data and early decode
  // ==========================================================================
  logic [22:0]  row_word;
  logic         reply_selected;
  logic         creg_match;
  logic [255:0] reply_pending;
  logic         access_free;
  logic         access_started;
  logic         access_returning;
  logic         access_write_wait;

  // Read data is unknown after a cycle without enable, so it is taken only in
  // the cycle right after the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_word       <= 23'd0;
      reply_selected <= 1'b0;
      creg_match     <= 1'b0;
    end else if (slot_data) begin
      row_word       <= sram_rdata[22:0];
      reply_selected <= reply_pending[visit_row];
      creg_match     <= creg_req & (creg_row == visit_row) & (access_free | access_write_wait);
    end
  end

  // ==========================================================================
  // Decide
  // ==========================================================================
  logic        row_enable;
  logic        row_kind;
  logic [3:0]  row_exponent;
  logic [15:0] row_phase;
  logic        row_pending;
  logic [15:0] period_mask;
  logic        phase_hit;
  logic        due;
  logic        pending_next;
  logic        post_fetch;

  assign row_enable   = row_word[0];
  assign row_kind     = row_word[1];
  assign row_exponent = row_word[5:2];
  assign row_phase    = row_word[21:6];
  assign row_pending  = row_word[22];

  assign period_mask = ~(16'hFFFF << row_exponent);
  assign phase_hit   = ((tick ^ row_phase) & period_mask) == 16'd0;
  assign due         = row_enable & (row_pending | phase_hit);

  assign sched_req  = slot_decide & tx_enable & due;
  assign sched_row  = visit_row;
  assign sched_kind = row_kind;

  // A due request that finds the transmit side disabled keeps its old pending
  // bit, so periods that pass while unlocked are not sent in a burst later.
  always_comb begin
    pending_next = row_pending;
    if (~row_enable) begin
      pending_next = 1'b0;
    end else if (tx_enable & due) begin
      pending_next = ~sched_grant;
    end
  end

  assign post_fetch = slot_decide & tx_enable & reply_selected & ~fetch_valid;

  // Write-back word
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= 23'd0;
    end else if (slot_decide) begin
      write_word[22] <= pending_next;
      if (creg_match & creg_write) begin
        write_word[21:0] <= creg_wdata;
      end else begin
        write_word[21:0] <= row_word[21:0];
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  // An access to the visited row merges into its write-back. Any other row
  // is read in the free cycle v+1, and a write puts the row back with its
  // request-pending bit in cycle v+1 of the next visit. Only a visit to that
  // row could change the bit in between, and such a visit takes the merge.
  assign access_free  = ~access_started;
  assign access_read  = slot_data & creg_req & access_free & (creg_row != visit_row);
  assign access_write = slot_data & access_write_wait & (creg_row != visit_row);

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
        held_pending      <= sram_rdata[22];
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
        creg_rdata <= sram_rdata[22:0];
      end
    end
  end

  // ==========================================================================
  // Pending-reply flops
  // ==========================================================================
  // A mark and a fetch post on the same row in one cycle leave the flop set.
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_pending <= 256'd0;
    end else begin
      for (int row = 0; row < 256; row++) begin
        if (mark_valid && (mark_row == 8'(row))) begin
          reply_pending[row] <= 1'b1;
        end else if (post_fetch && (visit_row == 8'(row))) begin
          reply_pending[row] <= 1'b0;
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
      fetch_row   <= 8'd0;
    end else if (post_fetch) begin
      fetch_valid <= 1'b1;
      fetch_row   <= visit_row;
    end else if (fetch_ack) begin
      fetch_valid <= 1'b0;
    end
  end

endmodule
