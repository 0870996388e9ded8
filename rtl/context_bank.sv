// ============================================================================
// context_bank.sv  Path context and statistics bank
// ============================================================================
module context_bank #(
  parameter  int NUM_BANKS = 2,
  parameter  int BANK      = 0,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  output logic                sweep_busy,
  input  logic                q_valid,
  input  logic [1:0]          q_kind,
  input  logic [ROW_BITS-1:0] q_row,
  input  logic [7:0]          q_tag,
  input  logic [39:0]         q_a,
  input  logic [39:0]         q_b,
  output logic                q_pop,
  input  logic                fetch_valid,
  input  logic [ROW_BITS-1:0] fetch_row,
  output logic                fetch_ack,
  output logic                mark_valid,
  output logic [ROW_BITS-1:0] mark_row,
  input  logic                reg_req,
  input  logic                reg_clear,
  input  logic [ROW_BITS-1:0] reg_row,
  input  logic [2:0]          reg_field,
  output logic                reg_done,
  output logic [31:0]         reg_rdata,
  output logic                alloc_req,
  output logic [ROW_BITS-1:0] alloc_row,
  output logic [ROW_BITS-1:0] alloc_next_row,
  output logic [39:0]         alloc_t1,
  output logic [39:0]         alloc_t2,
  output logic [7:0]          alloc_tag,
  input  logic                alloc_grant,
  output logic                result_valid,
  output logic [63:0]         result_data,
  output logic                tag_mismatch,
  output logic                negative_delay
);

  // ==========================================================================
  // Operation codes
  // ==========================================================================
  localparam logic [2:0] OP_ONE_WAY  = 3'd0;
  localparam logic [2:0] OP_DMM      = 3'd1;
  localparam logic [2:0] OP_DMR1     = 3'd2;
  localparam logic [2:0] OP_DMR2     = 3'd3;
  localparam logic [2:0] OP_FETCH    = 3'd4;
  localparam logic [2:0] OP_READ     = 3'd5;
  localparam logic [2:0] OP_CLEAR    = 3'd6;

  localparam logic [127:0]         SWEEP_B   = {80'd0, 24'h800001, 24'h7FFFFF};
  localparam logic [23:0]          DELAY_MAX = 24'h7FFFFF;
  localparam logic [23:0]          DELAY_MIN = 24'h800001;
  localparam logic signed [33:0]   ONE_WAY_LIMIT = 34'sd8388607;
  localparam logic signed [33:0]   DMR1_LIMIT    = 34'sd536870911;
  localparam logic [BANK_BITS-1:0] BANK_ID   = BANK[BANK_BITS-1:0];

  // With two banks each SRAM of a pair holds the rows of one low row bit
  localparam int SRAMS = 4 / NUM_BANKS;

  function automatic int sram_of(input logic [ROW_BITS-1:0] row);
    return int'(row) % SRAMS;
  endfunction

  // ==========================================================================
  // Sweep and phase
  // ==========================================================================
  logic [7:0] sweep_row;
  logic       write_slot;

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

  always_ff @(posedge clk) begin
    if (rst || sweep_busy) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // ==========================================================================
  // Stage S select
  // ==========================================================================
  // The operation is chosen in the cycle before its SRAM read, so that the
  // SRAM address and controls come straight from flops. The first read slot
  // after the sweep is chosen in the sweep's last cycle.
  logic                reg_busy;
  logic                sweep_last;
  logic                select_slot;
  logic                take_reg;
  logic                take_fetch;
  logic                take_event;
  logic                take_any;
  logic [2:0]          select_op;
  logic [ROW_BITS-1:0] select_row;

  assign sweep_last  = sweep_busy & (sweep_row == 8'd255);
  assign select_slot = sweep_last | (~sweep_busy & write_slot);
  assign take_reg    = select_slot & reg_req & ~reg_busy & ~reg_done;
  assign take_fetch  = select_slot & ~take_reg & fetch_valid;
  assign take_event  = select_slot & ~take_reg & ~fetch_valid & q_valid;
  assign take_any    = take_reg | take_fetch | take_event;

  assign q_pop     = take_event;
  assign fetch_ack = take_fetch;

  always_comb begin
    select_op  = {1'b0, q_kind};
    select_row = q_row;
    if (take_reg) begin
      select_op  = reg_clear ? OP_CLEAR : OP_READ;
      select_row = reg_row;
    end else if (take_fetch) begin
      select_op  = OP_FETCH;
      select_row = fetch_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_busy <= 1'b0;
    end else if (take_reg) begin
      reg_busy <= 1'b1;
    end else if (reg_done) begin
      reg_busy <= 1'b0;
    end
  end

  // S to D registers
  // The fields hold for two cycles, through stages D and R, and only the
  // valid moves on each cycle.
  logic                s_valid;
  logic                d_valid;
  logic [2:0]          d_op;
  logic [ROW_BITS-1:0] d_row;
  logic [7:0]          d_tag;
  logic [39:0]         d_a;
  logic [39:0]         d_b;
  logic [2:0]          d_field;
  logic [SRAMS:0]      d_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      d_valid <= 1'b0;
      d_op    <= 3'd0;
      d_row   <= '0;
      d_tag   <= 8'd0;
      d_a     <= 40'd0;
      d_b     <= 40'd0;
      d_field <= 3'd0;
    end else begin
      s_valid <= take_any;
      d_valid <= s_valid;
      if (select_slot) begin
        d_op    <= select_op;
        d_row   <= select_row;
        d_tag   <= q_tag;
        d_a     <= q_a;
        d_b     <= q_b;
        d_field <= reg_field;
      end
    end
  end

  assign alloc_next_row = d_row;

  // ==========================================================================
  // SRAM A and B
  // ==========================================================================
  // Address, enable and write are registered for the next cycle: the sweep
  // row, the selected operation's read, or the write of the operation now
  // in stage E.
  logic                e_valid;
  logic [ROW_BITS-1:0] e_row;
  logic [127:0]        e_row_a;
  logic [127:0]        e_row_a_pending;
  logic                e_granted;
  logic [127:0]        e_row_b;
  logic                r_valid;
  logic [ROW_BITS-1:0] r_row;
  logic [SRAMS-1:0]    sram_enable;
  logic                sram_write;
  logic [7:0]          sram_address;
  logic [127:0]        sram_a_wdata;
  logic [127:0]        sram_b_wdata;
  logic [127:0]        sram_a_rdata [SRAMS];
  logic [127:0]        sram_b_rdata [SRAMS];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable  <= '1;
      sram_write   <= 1'b1;
      sram_address <= 8'd0;
    end else if (sweep_busy & ~sweep_last) begin
      sram_enable  <= '1;
      sram_write   <= 1'b1;
      sram_address <= sweep_row + 8'd1;
    end else if (select_slot) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        sram_enable[sram] <= take_any & (sram_of(select_row) == sram);
      end
      sram_write   <= 1'b0;
      sram_address <= select_row[ROW_BITS-1 -: 8];
    end else begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        sram_enable[sram] <= r_valid & (sram_of(r_row) == sram);
      end
      sram_write   <= 1'b1;
      sram_address <= r_row[ROW_BITS-1 -: 8];
    end
  end

  assign sram_a_wdata = sweep_busy ? 128'd0 : e_row_a_pending;
  assign sram_b_wdata = sweep_busy ? SWEEP_B : e_row_b;

  // The sweep writes the same address of every SRAM at once
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    sram_256x128 u_sram_a (
      .clk        (clk),
      .enable     (sram_enable[sram]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_a_wdata),
      .read_data  (sram_a_rdata[sram])
    );

    sram_256x128 u_sram_b (
      .clk        (clk),
      .enable     (sram_enable[sram]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_b_wdata),
      .read_data  (sram_b_rdata[sram])
    );
  end

  // ==========================================================================
  // Stage R forwarding and delay
  // ==========================================================================
  // The write of the previous operation lands in this same cycle, so its row
  // comes from the E output register instead of the SRAM. Each source, the
  // SRAMs and the forwarded row, gets its own delay and tag compare, and the
  // registered source select picks the results afterwards, so that its
  // fan-out stays off the subtractors.
  localparam int SOURCES = SRAMS + 1;

  logic [127:0]       row_a;
  logic [127:0]       row_b;
  logic [23:0]        two_way;
  logic               two_way_saturated;
  logic               tag_match;
  logic [127:0]       source_a         [SOURCES];
  logic [127:0]       source_b         [SOURCES];
  logic [23:0]        source_two_way   [SOURCES];
  logic [SOURCES-1:0] source_saturated;
  logic [SOURCES-1:0] source_tag_match;

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic [40:0] wide;
    logic        high;
    logic        low;

    if (source < SRAMS) begin : g_sram_data
      assign source_a[source] = sram_a_rdata[source];
      assign source_b[source] = sram_b_rdata[source];
    end else begin : g_forward_data
      assign source_a[source] = e_row_a_pending;
      assign source_b[source] = e_row_b;
    end

    assign wide = {{11{source_a[source][118]}}, source_a[source][118:89]} - {d_a[39], d_a};
    assign high = ~wide[40] & (wide[39:23] != 17'd0);
    assign low  = wide[40] & ~((wide[39:23] == 17'h1FFFF) & (wide[22:0] != 23'd0));

    always_comb begin
      source_two_way[source] = wide[23:0];
      if (high) begin
        source_two_way[source] = DELAY_MAX;
      end else if (low) begin
        source_two_way[source] = DELAY_MIN;
      end
    end

    assign source_saturated[source] = high | low;
    assign source_tag_match[source] = source_a[source][127] & (source_a[source][126:119] == d_tag);
  end

  always_comb begin
    row_a             = 128'd0;
    row_b             = 128'd0;
    two_way           = 24'd0;
    two_way_saturated = 1'b0;
    tag_match         = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (d_source[source]) begin
        row_a             = row_a | source_a[source];
        row_b             = row_b | source_b[source];
        two_way           = two_way | source_two_way[source];
        two_way_saturated = two_way_saturated | source_saturated[source];
        tag_match         = tag_match | source_tag_match[source];
      end
    end
  end

  // R to E registers
  logic [2:0]          r_op;
  logic [7:0]          r_tag;
  logic [39:0]         r_a;
  logic [39:0]         r_b;
  logic [2:0]          r_field;
  logic [127:0]        r_row_a;
  logic [127:0]        r_row_b;
  logic [23:0]         r_two_way;
  logic                r_two_way_saturated;
  logic                r_tag_match;

  // Stage D saturation
  // A 1DM or DMR-1 event carries its raw difference with the seconds sign
  // in bit 35 and the far flag in bit 34, and is saturated here.
  logic               difference_negative;
  logic               difference_far;
  logic signed [33:0] difference;
  logic               one_way_saturated;
  logic [23:0]        one_way_delay;
  logic [29:0]        dmr1_delay;
  logic [39:0]        saturated_a;

  assign difference_negative = d_a[35];
  assign difference_far      = d_a[34];
  assign difference          = d_a[33:0];

  always_comb begin
    one_way_saturated = 1'b1;
    if (difference_far) begin
      one_way_delay = difference_negative ? -ONE_WAY_LIMIT[23:0] : ONE_WAY_LIMIT[23:0];
    end else if (difference > ONE_WAY_LIMIT) begin
      one_way_delay = ONE_WAY_LIMIT[23:0];
    end else if (difference < -ONE_WAY_LIMIT) begin
      one_way_delay = -ONE_WAY_LIMIT[23:0];
    end else begin
      one_way_saturated = 1'b0;
      one_way_delay     = difference[23:0];
    end
  end

  always_comb begin
    if (difference_far) begin
      dmr1_delay = difference_negative ? -DMR1_LIMIT[29:0] : DMR1_LIMIT[29:0];
    end else if (difference > DMR1_LIMIT) begin
      dmr1_delay = DMR1_LIMIT[29:0];
    end else if (difference < -DMR1_LIMIT) begin
      dmr1_delay = -DMR1_LIMIT[29:0];
    end else begin
      dmr1_delay = difference[29:0];
    end
  end

  always_comb begin
    case (d_op)
      OP_ONE_WAY: saturated_a = {15'd0, one_way_saturated, one_way_delay};
      OP_DMR1:    saturated_a = {10'd0, dmr1_delay};
      default:    saturated_a = d_a;
    endcase
  end

  // The allocation request is decoded here, a cycle ahead of stage E, so the
  // insert buffer's grant starts from flops of its own.
  logic r_dmm;
  logic r_alloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_dmm   <= 1'b0;
      r_alloc <= 1'b0;
    end else begin
      r_dmm   <= d_valid & (d_op == OP_DMM);
      r_alloc <= d_valid & ((d_op == OP_DMM) | ((d_op == OP_FETCH) & row_a[88]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid             <= 1'b0;
      r_op                <= 3'd0;
      r_row               <= '0;
      r_tag               <= 8'd0;
      r_a                 <= 40'd0;
      r_b                 <= 40'd0;
      r_field             <= 3'd0;
      r_row_a             <= 128'd0;
      r_row_b             <= 128'd0;
      r_two_way           <= 24'd0;
      r_two_way_saturated <= 1'b0;
      r_tag_match         <= 1'b0;
    end else begin
      r_valid <= d_valid;
      if (d_valid) begin
        r_op                <= d_op;
        r_row               <= d_row;
        r_tag               <= d_tag;
        r_a                 <= saturated_a;
        r_b                 <= d_b;
        r_field             <= d_field;
        r_row_a             <= row_a;
        r_row_b             <= row_b;
        r_two_way           <= two_way;
        r_two_way_saturated <= two_way_saturated;
        r_tag_match         <= tag_match;
      end
    end
  end

  // Row match with the operation ahead, taken in stage S. That operation is
  // in R now and in the E output register when this one reads, so the
  // compare stays off the SRAM read path. The match and the row's SRAM give
  // a one-hot source select for stage R.
  logic select_forward;

  assign select_forward = d_valid & (d_row == select_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_source <= '0;
    end else if (select_slot) begin
      for (int source = 0; source < SRAMS; source++) begin
        d_source[source] <= ~select_forward & (sram_of(select_row) == source);
      end
      d_source[SRAMS] <= select_forward;
    end
  end

  // ==========================================================================
  // Stage E row fields
  // ==========================================================================
  logic [39:0] reply_t1;
  logic [39:0] reply_t2;
  logic [7:0]  reply_tag;
  logic        reply_pending;
  logic [23:0] stat_minimum;
  logic [23:0] stat_maximum;
  logic [23:0] stat_last;
  logic [39:0] stat_sum;
  logic [15:0] stat_count;

  assign reply_t1      = r_row_a[39:0];
  assign reply_t2      = r_row_a[79:40];
  assign reply_tag     = r_row_a[87:80];
  assign reply_pending = r_row_a[88];
  assign stat_minimum  = r_row_b[23:0];
  assign stat_maximum  = r_row_b[47:24];
  assign stat_last     = r_row_b[71:48];
  assign stat_sum      = r_row_b[111:72];
  assign stat_count    = r_row_b[127:112];

  // ==========================================================================
  // Stage E statistics
  // ==========================================================================
  logic        accepted;
  logic        below_minimum;
  logic        above_maximum;
  logic [24:0] variation_wide;
  logic        variation_high;
  logic        variation_low;
  logic [23:0] variation;
  logic        count_open;
  logic [39:0] sum_next;
  logic [127:0] stats_next;

  assign accepted = r_valid & (r_op == OP_DMR2) & r_tag_match;

  assign below_minimum  = $signed(r_two_way) < $signed(stat_minimum);
  assign above_maximum  = $signed(r_two_way) > $signed(stat_maximum);
  assign variation_wide = {r_two_way[23], r_two_way} - {stat_last[23], stat_last};
  assign variation_high = ~variation_wide[24] & variation_wide[23];
  assign variation_low  = variation_wide[24] & ~(variation_wide[23] & (variation_wide[22:0] != 23'd0));
  assign count_open     = stat_count != 16'hFFFF;
  assign sum_next       = stat_sum + {{16{r_two_way[23]}}, r_two_way};

  always_comb begin
    variation = variation_wide[23:0];
    if (stat_count == 16'd0) begin
      variation = 24'd0;
    end else if (variation_high) begin
      variation = DELAY_MAX;
    end else if (variation_low) begin
      variation = DELAY_MIN;
    end
  end

  always_comb begin
    stats_next[23:0]    = below_minimum ? r_two_way : stat_minimum;
    stats_next[47:24]   = above_maximum ? r_two_way : stat_maximum;
    stats_next[71:48]   = r_two_way;
    stats_next[111:72]  = count_open ? sum_next : stat_sum;
    stats_next[127:112] = count_open ? stat_count + 16'd1 : stat_count;
  end

  // ==========================================================================
  // Stage E reply allocation
  // ==========================================================================
  logic [7:0] dmm_tag;

  assign dmm_tag   = reply_tag + 8'd1;
  assign alloc_req = r_alloc;
  assign alloc_row = r_row;
  assign alloc_t1  = r_dmm ? r_a : reply_t1;
  assign alloc_t2  = r_dmm ? r_b : reply_t2;
  assign alloc_tag = r_dmm ? dmm_tag : reply_tag;

  // ==========================================================================
  // Stage E new rows
  // ==========================================================================
  logic [127:0] new_row_a;
  logic [127:0] new_row_b;

  always_comb begin
    new_row_a = r_row_a;
    new_row_b = r_row_b;
    case (r_op)
      OP_DMM: begin
        new_row_a[39:0]  = r_a;
        new_row_a[79:40] = r_b;
        new_row_a[87:80] = dmm_tag;
        new_row_a[88]    = 1'b1;
      end
      OP_DMR1: begin
        new_row_a[118:89]  = r_a[29:0];
        new_row_a[126:119] = r_tag;
        new_row_a[127]     = 1'b1;
      end
      OP_DMR2: begin
        if (r_tag_match) begin
          new_row_a[127] = 1'b0;
          new_row_b      = stats_next;
        end
      end
      OP_FETCH: begin
        new_row_a[88] = reply_pending;
      end
      OP_CLEAR: begin
        new_row_b = SWEEP_B;
      end
      default: begin
      end
    endcase
  end

  // E to W registers
  // Reply pending is stored set for a DMM and kept for a fetch, and the
  // grant is registered beside it and clears it on the way out, so that the
  // insert buffer's grant ends at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid   <= 1'b0;
      e_row     <= '0;
      e_row_a   <= 128'd0;
      e_row_b   <= 128'd0;
      e_granted <= 1'b0;
    end else begin
      e_valid <= r_valid;
      if (r_valid) begin
        e_row     <= r_row;
        e_row_a   <= new_row_a;
        e_row_b   <= new_row_b;
        e_granted <= alloc_req & alloc_grant;
      end
    end
  end

  always_comb begin
    e_row_a_pending     = e_row_a;
    e_row_a_pending[88] = e_row_a[88] & ~e_granted;
  end

  // ==========================================================================
  // Stage E result record and pulses
  // ==========================================================================
  logic        one_way;
  logic [23:0] result_delay;
  logic        result_saturated;
  logic [23:0] result_variation;

  assign one_way          = r_valid & (r_op == OP_ONE_WAY);
  assign result_delay     = one_way ? r_a[23:0] : r_two_way;
  assign result_saturated = one_way ? r_a[24] : r_two_way_saturated;
  assign result_variation = one_way ? 24'd0 : variation;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid   <= 1'b0;
      result_data    <= 64'd0;
      tag_mismatch   <= 1'b0;
      negative_delay <= 1'b0;
      mark_valid     <= 1'b0;
      mark_row       <= '0;
    end else begin
      result_valid   <= one_way | accepted;
      tag_mismatch   <= r_valid & (r_op == OP_DMR2) & ~r_tag_match;
      negative_delay <= (one_way | accepted) & result_delay[23];
      mark_valid     <= alloc_req & ~alloc_grant;
      if (one_way | accepted) begin
        result_data <= {one_way ? 4'd2 : 4'd1, r_row, BANK_ID, result_delay[23], result_saturated, result_variation, result_delay};
      end
      if (alloc_req) begin
        mark_row <= r_row;
      end
    end
  end

  // ==========================================================================
  // Register read data
  // ==========================================================================
  logic [31:0] field_data;

  always_comb begin
    case (r_field)
      3'd0:    field_data = {{8{stat_minimum[23]}}, stat_minimum};
      3'd1:    field_data = {{8{stat_maximum[23]}}, stat_maximum};
      3'd2:    field_data = {{8{stat_last[23]}}, stat_last};
      3'd3:    field_data = stat_sum[31:0];
      3'd4:    field_data = {{24{stat_sum[39]}}, stat_sum[39:32]};
      3'd5:    field_data = {16'd0, stat_count};
      default: field_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done  <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_done <= r_valid & ((r_op == OP_READ) | (r_op == OP_CLEAR));
      if (r_valid & (r_op == OP_READ)) begin
        reg_rdata <= field_data;
      end else if (r_valid & (r_op == OP_CLEAR)) begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
