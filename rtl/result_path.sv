// ============================================================================
// result_path.sv  Result queues, merge and half_clk result FIFO
// ============================================================================
module result_path #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    half_clk,
  input  logic                    half_rst,
  input  logic                    half_rst_in_core,
  input  logic                    core_rst_in_half,
  input  logic [NUM_BANKS-1:0]    bank_valid,
  input  logic [64*NUM_BANKS-1:0] bank_data,
  output logic [63:0]             result_data,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [2:0]              drop_count
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Bank queues
  // ==========================================================================
  logic [1:0]           queue_count [NUM_BANKS];
  logic [63:0]          queue_head  [NUM_BANKS];
  logic [63:0]          queue_tail  [NUM_BANKS];
  logic [NUM_BANKS-1:0] queue_ready;
  logic [NUM_BANKS-1:0] queue_pop;
  logic [NUM_BANKS-1:0] queue_drop;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      queue_ready[b] = (queue_count[b] != 2'd0);
      queue_drop[b]  = bank_valid[b] & (queue_count[b] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        queue_count[b] <= 2'd0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        case ({bank_valid[b] & ~queue_drop[b], queue_pop[b]})
          2'b10: queue_count[b] <= queue_count[b] + 2'd1;
          2'b01: queue_count[b] <= queue_count[b] - 2'd1;
          default: queue_count[b] <= queue_count[b];
        endcase
      end
    end
  end

  // Queue storage, head at entry zero
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (queue_pop[b]) begin
        queue_head[b] <= (queue_count[b] == 2'd2) ? queue_tail[b] : bank_data[64*b +: 64];
      end else if (bank_valid[b] & (queue_count[b] == 2'd0)) begin
        queue_head[b] <= bank_data[64*b +: 64];
      end

      if (bank_valid[b] & (queue_count[b] == 2'd1) & ~queue_pop[b]) begin
        queue_tail[b] <= bank_data[64*b +: 64];
      end
    end
  end

  // ==========================================================================
  // Round-robin merge
  // ==========================================================================
  // The merge stops while the port side has no room beside the record in the
  // merge register, so records wait in their bank queues and are dropped
  // there. The record on the port counts as one of the DEPTH. While the half
  // side is in reset the merge runs on and drops at the FIFO.
  logic [BANK_BITS-1:0] turn;
  logic [BANK_BITS-1:0] grant_bank;
  logic                 grant_valid;
  logic                 merge_valid;
  logic                 merge_room;
  logic                 write_side_reset;
  logic                 output_valid;
  logic                 room_below;
  logic                 room_last;

  assign merge_room = write_side_reset | room_below | (room_last & ~merge_valid);

  always_comb begin
    grant_valid = 1'b0;
    grant_bank  = turn;
    for (int i = NUM_BANKS - 1; i >= 0; i--) begin
      if (queue_ready[turn + BANK_BITS'(i)]) begin
        grant_valid = merge_room;
        grant_bank  = turn + BANK_BITS'(i);
      end
    end
  end

  always_comb begin
    queue_pop = '0;
    queue_pop[grant_bank] = grant_valid;
  end

  logic [63:0] merge_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn        <= '0;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= grant_valid;
      if (grant_valid) begin
        turn <= grant_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      merge_data <= queue_head[grant_bank];
    end
  end

  // ==========================================================================
  // Crossing resets
  // ==========================================================================
  // Each side also holds the other side in reset from a registered copy of
  // its own reset, so both pointers are zero together whichever reset
  // synchronizer acts first. The copies take only their own side's resets,
  // which keeps the two from holding each other.
  logic read_side_reset;
  logic write_reset_flag;
  logic read_reset_flag;

  always_ff @(posedge clk) begin
    write_reset_flag <= rst | half_rst_in_core;
  end

  always_ff @(posedge half_clk) begin
    read_reset_flag <= half_rst | core_rst_in_half;
  end

  assign write_side_reset = rst | half_rst_in_core | read_reset_flag;
  assign read_side_reset  = half_rst | core_rst_in_half | write_reset_flag;

  // ==========================================================================
  // FIFO write side
  // ==========================================================================
  // The pointers cross between core_clk and half_clk without synchronizers.
  // half_clk comes from the same PLL and both directions are timed paths.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       fifo_write;
  logic       fifo_drop;

  assign fifo_write = merge_valid & ~write_side_reset;
  assign fifo_drop  = merge_valid & write_side_reset;

  always_ff @(posedge clk) begin
    if (write_side_reset) begin
      write_pointer <= 5'd0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Port-side count a cycle ahead
  // The count is formed from the next write pointer and the read side as it
  // is now, and registered, to keep the read pointer out of the merge grant.
  // The read side only ever lowers the count, so a place freed by a transfer
  // reaches the merge one core cycle late and no record is ever lost.
  logic [4:0] write_pointer_next;
  logic [4:0] count_ahead;

  assign write_pointer_next = write_side_reset ? 5'd0 : write_pointer + {4'd0, fifo_write};
  assign count_ahead        = write_pointer_next - read_pointer + {4'd0, output_valid};

  always_ff @(posedge clk) begin
    room_below <= count_ahead < 5'(DEPTH - 1);
    room_last  <= count_ahead == 5'(DEPTH - 1);
  end

  // Storage
  logic        storage_clk;
  logic [63:0] storage [DEPTH];

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (fifo_write | write_side_reset),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (fifo_write) begin
      storage[write_pointer[3:0]] <= merge_data;
    end
  end

  // Drop count
  logic [2:0] drop_total;

  always_comb begin
    drop_total = {2'd0, fifo_drop};
    for (int b = 0; b < NUM_BANKS; b++) begin
      drop_total = drop_total + {2'd0, queue_drop[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= drop_total;
    end
  end

  // ==========================================================================
  // FIFO read side
  // ==========================================================================
  logic fifo_empty;
  logic output_load;

  assign fifo_empty  = (write_pointer == read_pointer);
  assign output_load = ~fifo_empty & (~output_valid | result_ready);

  always_ff @(posedge half_clk) begin
    if (read_side_reset) begin
      read_pointer <= 5'd0;
      output_valid <= 1'b0;
    end else begin
      if (output_load) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (output_load) begin
        output_valid <= 1'b1;
      end else if (result_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (output_load) begin
      result_data <= storage[read_pointer[3:0]];
    end
  end

  // No transfer while either side is in reset. The core side's own flag is
  // left out, because a core_clk launch in mid half_clk cycle would leave one
  // core cycle to the port. It clears output_valid at the next edge instead.
  assign result_valid = output_valid & ~half_rst & ~core_rst_in_half;

endmodule
