// ============================================================================
// ring_node.sv  Register ring node, register file and counters
// ============================================================================
module ring_node #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                          ring_clk,
  input  logic                          ring_rst,
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          test_enable,
  input  logic                          core_rst_in_ring,
  input  logic                          ring_rst_in_core,
  input  logic [63:0]                   ring_in_data,
  input  logic                          ring_in_valid,
  output logic [63:0]                   ring_out_data,
  output logic                          ring_out_valid,
  output logic [NUM_BANKS-1:0]          reg_req,
  output logic [NUM_BANKS-1:0]          reg_clear,
  output logic [ROW_BITS*NUM_BANKS-1:0] reg_row,
  output logic [3*NUM_BANKS-1:0]        reg_field,
  input  logic [NUM_BANKS-1:0]          reg_done,
  input  logic [32*NUM_BANKS-1:0]       reg_rdata,
  output logic [NUM_BANKS-1:0]          creg_req,
  output logic [NUM_BANKS-1:0]          creg_write,
  output logic [ROW_BITS*NUM_BANKS-1:0] creg_row,
  output logic [22*NUM_BANKS-1:0]       creg_wdata,
  input  logic [NUM_BANKS-1:0]          creg_done,
  input  logic [23*NUM_BANKS-1:0]       creg_rdata,
  input  logic [4*NUM_BANKS-1:0]        event_drop_count,
  input  logic [2:0]                    result_drop_count,
  input  logic [4:0]                    missed_count,
  input  logic [NUM_BANKS-1:0]          tag_mismatch,
  input  logic [NUM_BANKS-1:0]          negative_delay,
  input  logic                          tod_jump,
  input  logic [3:0]                    received_count,
  input  logic [3:0]                    sent_count,
  input  logic                          sweep_busy,
  input  logic                          time_locked
);

  localparam logic [3:0] OP_READ           = 4'd1;
  localparam logic [3:0] OP_WRITE          = 4'd2;
  localparam logic [3:0] OP_READ_RESPONSE  = 4'd8;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] OP_ERROR          = 4'd10;

  localparam logic [19:0] ADDRESS_ID            = 20'h00000;
  localparam logic [19:0] ADDRESS_STATUS        = 20'h00001;
  localparam logic [19:0] ADDRESS_COUNTER_CLEAR = 20'h00002;
  localparam logic [19:0] ADDRESS_RING_OVERLAPS = 20'h00019;

  localparam logic [31:0] ID_VALUE = 32'h534B4F41;

  // ==========================================================================
  // Ring input decode
  // ==========================================================================
  // Every word that is not a response is a request, so an unknown operation
  // for this node is answered with an error.
  logic [7:0]  in_hop;
  logic [3:0]  in_op;
  logic        in_request;
  logic        in_response;
  logic        in_local;
  logic        in_through;
  logic [63:0] through_word;

  assign in_hop       = ring_in_data[63:56];
  assign in_op        = ring_in_data[55:52];
  assign in_request   = (in_op == OP_READ) | (in_op == OP_WRITE);
  assign in_response  = (in_op == OP_READ_RESPONSE) | (in_op == OP_WRITE_RESPONSE) | (in_op == OP_ERROR);
  assign in_local     = ring_in_valid & ~in_response & (in_hop == 8'd0);
  assign in_through   = ring_in_valid & ~in_local;
  assign through_word = in_response ? ring_in_data : {in_hop - 8'd1, ring_in_data[55:0]};

  // ==========================================================================
  // Held request
  // ==========================================================================
  logic        held_valid;
  logic [3:0]  held_op;
  logic [19:0] held_address;
  logic [31:0] held_data;
  logic        request;
  logic        acknowledge_synced;
  logic        response_pending;
  logic [63:0] response_word;
  logic        response_sent;
  logic        accept;
  logic        overlap;
  logic [31:0] ring_overlaps;

  assign accept        = in_local & ~held_valid;
  assign overlap       = in_local & held_valid;
  assign response_sent = response_pending & ~in_through;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_op      <= in_op;
      held_address <= ring_in_data[51:32];
      held_data    <= ring_in_data[31:0];
    end
  end

  // ==========================================================================
  // Core response data
  // ==========================================================================
  // Written in core_clk and read here only once the synchronized
  // acknowledge is 1, while core holds it stable.
  logic        core_response_error;
  logic [31:0] core_response_data;
  logic [3:0]  core_response_op;

  assign core_response_op = core_response_error ? OP_ERROR
                          : ((held_op == OP_WRITE) ? OP_WRITE_RESPONSE : OP_READ_RESPONSE);

  // ==========================================================================
  // Ring request control
  // ==========================================================================
  // A new request is raised only once the acknowledge of the last one has
  // fallen, so a late acknowledge is never taken for the new request.
  // Requests answered in this domain set their response with the capture,
  // so only core accesses reach the raise.
  logic raise_request;

  assign raise_request = held_valid & ~response_pending & ~request & ~acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held_valid       <= 1'b0;
      request          <= 1'b0;
      response_pending <= 1'b0;
      response_word    <= 64'd0;
    end else begin

      // Capture
      if (accept) begin
        held_valid <= 1'b1;
      end else if (response_sent) begin
        held_valid <= 1'b0;
      end

      // Response selection
      if (accept & (core_rst_in_ring | ~in_request)) begin
        response_pending <= 1'b1;
        response_word    <= {8'd0, OP_ERROR, ring_in_data[51:32], 32'd0};
      end else if (accept & (ring_in_data[51:32] == ADDRESS_RING_OVERLAPS)) begin
        response_pending <= 1'b1;
        response_word    <= {8'd0, (in_op == OP_WRITE) ? OP_WRITE_RESPONSE : OP_READ_RESPONSE, ring_in_data[51:32], (in_op == OP_WRITE) ? 32'd0 : ring_overlaps};
      end else if (request & core_rst_in_ring) begin
        request          <= 1'b0;
        response_pending <= 1'b1;
        response_word    <= {8'd0, OP_ERROR, held_address, 32'd0};
      end else if (request & acknowledge_synced) begin
        request          <= 1'b0;
        response_pending <= 1'b1;
        response_word    <= {8'd0, core_response_op, held_address, core_response_data};
      end else if (raise_request & ~core_rst_in_ring) begin
        request <= 1'b1;
      end else if (held_valid & ~response_pending & ~request & core_rst_in_ring) begin
        response_pending <= 1'b1;
        response_word    <= {8'd0, OP_ERROR, held_address, 32'd0};
      end else if (response_sent) begin
        response_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================
  // A through word wins the output, a pending response waits for a free slot
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 64'd0;
    end else begin
      ring_out_valid <= in_through | response_pending;
      if (in_through) begin
        ring_out_data <= through_word;
      end else if (response_pending) begin
        ring_out_data <= response_word;
      end
    end
  end

  // ==========================================================================
  // Ring overlaps counter
  // ==========================================================================
  // A COUNTER_CLEAR write clears this counter when its response leaves
  logic clear_overlaps;

  assign clear_overlaps = response_sent & (response_word[55:52] == OP_WRITE_RESPONSE) & (response_word[51:32] == ADDRESS_COUNTER_CLEAR);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_overlaps <= 32'd0;
    end else if (clear_overlaps) begin
      ring_overlaps <= 32'd0;
    end else if (overlap & (ring_overlaps != 32'hFFFF_FFFF)) begin
      ring_overlaps <= ring_overlaps + 32'd1;
    end
  end

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================
  logic request_synced;
  logic acknowledge;

  sync_cell u_request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (request),
    .data_out (request_synced)
  );

  sync_cell u_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // ==========================================================================
  // Core command capture
  // ==========================================================================
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_BANK,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_start;
  logic        request_steady;
  logic        command_write;
  logic [19:0] command_address;
  logic [31:0] command_data;

  // Idle is entered only with the request low or with a new request, so a
  // high request in idle is always one still to be served.
  assign request_start = request_synced & ~ring_rst_in_core;

  // Request high since the access began
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_steady <= 1'b0;
    end else if (core_state == CORE_IDLE) begin
      request_steady <= 1'b1;
    end else begin
      request_steady <= request_steady & request_synced;
    end
  end

  // Held request fields are stable while the request is high
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) & request_start) begin
      command_write   <= (held_op == OP_WRITE);
      command_address <= held_address;
      command_data    <= held_data;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic                 decode_id;
  logic                 decode_status;
  logic                 decode_clear;
  logic                 decode_counter;
  logic                 decode_config;
  logic                 decode_stats;
  logic [3:0]           decode_counter_index;
  logic [BANK_BITS-1:0] decode_bank;
  logic [ROW_BITS-1:0]  decode_row;
  logic [2:0]           decode_field;

  assign decode_id            = (command_address == ADDRESS_ID);
  assign decode_status        = (command_address == ADDRESS_STATUS);
  assign decode_clear         = (command_address == ADDRESS_COUNTER_CLEAR);
  assign decode_counter       = (command_address[19:4] == 16'h0001) & (command_address[3:0] <= 4'hB) & (command_address[3:0] != 4'h9);
  assign decode_config        = (command_address[19:10] == 10'b0000_0001_00);
  assign decode_stats         = (command_address[19:13] == 7'b000_0001) & (command_address[2:0] <= 3'd5);
  assign decode_counter_index = command_address[3:0];
  assign decode_bank          = decode_config ? command_address[0 +: BANK_BITS] : command_address[3 +: BANK_BITS];
  assign decode_row           = decode_config ? command_address[9:BANK_BITS] : command_address[12:3+BANK_BITS];
  assign decode_field         = command_address[2:0];

  // ==========================================================================
  // Counter increments
  // ==========================================================================
  // Increments are registered first to keep the saturating adders short.
  // The EVENT_DROPS counters of banks that are not built read as zero.
  localparam int COUNTERS = 12;

  function automatic logic counter_built(input int index);
    return (index >= 4) || (index < NUM_BANKS);
  endfunction

  logic [4:0] increment [COUNTERS];
  logic [2:0] mismatch_total;
  logic [2:0] negative_total;
  logic [3:0] drop_total;
  logic [3:0] received_delayed;

  always_comb begin
    mismatch_total = 3'd0;
    negative_total = 3'd0;
    drop_total     = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      mismatch_total = mismatch_total + {2'd0, tag_mismatch[b]};
      negative_total = negative_total + {2'd0, negative_delay[b]};
      drop_total     = drop_total + event_drop_count[4*b +: 4];
    end
  end

  // The queues report a cycle's drops one cycle after the extractor counts
  // its events, so the event count is delayed to meet them and only the
  // events written to a queue are counted.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      received_delayed <= 4'd0;
    end else begin
      received_delayed <= received_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= 5'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        increment[b] <= 5'd0;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        increment[b] <= {1'b0, event_drop_count[4*b +: 4]};
      end
      increment[4]  <= {2'd0, result_drop_count};
      increment[5]  <= missed_count;
      increment[6]  <= {2'd0, mismatch_total};
      increment[7]  <= {2'd0, negative_total};
      increment[8]  <= {4'd0, tod_jump};
      increment[9]  <= 5'd0;
      increment[10] <= {1'b0, received_delayed - drop_total};
      increment[11] <= {1'b0, sent_count};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Index i is register address 0x10 + i. Index 9 is RING_OVERLAPS, kept in
  // the ring domain, and stays zero here.
  logic [31:0] counter [COUNTERS];
  logic [32:0] counter_sum [COUNTERS];
  logic        counter_clear;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_sum[i] = {1'b0, counter[i]} + {28'd0, increment[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear || !counter_built(i)) begin
          counter[i] <= 32'd0;
        end else if (counter_sum[i][32]) begin
          counter[i] <= 32'hFFFF_FFFF;
        end else begin
          counter[i] <= counter_sum[i][31:0];
        end
      end
    end
  end

  // ==========================================================================
  // Core access control
  // ==========================================================================
  logic [31:0] local_data;
  logic        bank_done;
  logic [31:0] bank_data;
  logic        bank_config;

  always_comb begin
    local_data = 32'd0;
    if (decode_id) begin
      local_data = ID_VALUE;
    end else if (decode_status) begin
      local_data = {24'd0, 4'(NUM_BANKS), 2'd0, time_locked, sweep_busy};
    end else if (decode_counter) begin
      local_data = counter[decode_counter_index];
    end
  end

  assign bank_done = bank_config ? creg_done[decode_bank] : reg_done[decode_bank];
  assign bank_data = bank_config ? {9'd0, creg_rdata[23*decode_bank +: 23]} : reg_rdata[32*decode_bank +: 32];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state    <= CORE_IDLE;
      acknowledge   <= 1'b0;
      counter_clear <= 1'b0;
      bank_config   <= 1'b0;
      reg_req       <= '0;
      creg_req      <= '0;
    end else begin
      counter_clear <= 1'b0;
      case (core_state)

        CORE_IDLE: begin
          if (request_start) begin
            core_state <= CORE_DECODE;
          end
        end

        CORE_DECODE: begin
          if (decode_config | decode_stats) begin
            core_state            <= CORE_BANK;
            bank_config           <= decode_config;
            reg_req[decode_bank]  <= decode_stats;
            creg_req[decode_bank] <= decode_config;
          end else begin
            core_state    <= CORE_ACKNOWLEDGE;
            acknowledge   <= 1'b1;
            counter_clear <= command_write & decode_clear;
          end
        end

        // A bank access runs to its end even when a ring reset has dropped
        // its request. It is then left unanswered, because a request raised
        // after that reset is a new one and is taken again from idle.
        CORE_BANK: begin
          if (bank_done) begin
            reg_req  <= '0;
            creg_req <= '0;
            if (request_steady) begin
              core_state  <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_synced) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Response data, not reset so that it stays stable through a core reset
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE) begin
      core_response_error <= ~(decode_id | decode_status | decode_clear | decode_counter | decode_config | decode_stats);
      core_response_data  <= command_write ? 32'd0 : local_data;
    end else if ((core_state == CORE_BANK) & bank_done) begin
      core_response_error <= 1'b0;
      core_response_data  <= command_write ? 32'd0 : bank_data;
    end
  end

  // ==========================================================================
  // Bank register ports
  // ==========================================================================
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      reg_clear[b]                     = command_write;
      reg_row[ROW_BITS*b +: ROW_BITS]  = decode_row;
      reg_field[3*b +: 3]              = decode_field;
      creg_write[b]                    = command_write;
      creg_row[ROW_BITS*b +: ROW_BITS] = decode_row;
      creg_wdata[22*b +: 22]           = command_data[21:0];
    end
  end

endmodule
