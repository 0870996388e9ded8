// ============================================================================
// event_queue.sv  Per-bank event queue, two entries per position
// ============================================================================
module event_queue #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [7:0]   ev_valid,
  input  logic [15:0]  ev_kind,
  input  logic [79:0]  ev_path,
  input  logic [319:0] ev_a,
  input  logic [319:0] ev_b,
  output logic         q_valid,
  output logic [1:0]   q_kind,
  output logic [7:0]   q_row,
  output logic [7:0]   q_tag,
  output logic [39:0]  q_a,
  output logic [39:0]  q_b,
  input  logic         q_pop,
  output logic [3:0]   drop_count
);

  localparam int LANES   = 8;
  localparam int WORDS   = 16;
  localparam int WIDTH   = 90;

  // ==========================================================================
  // Admission per position
  // ==========================================================================
  logic [LANES-1:0] lane_event;
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] lane_count_high;
  logic [LANES-1:0] lane_write_slot;
  logic [LANES-1:0] lane_read_slot;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_event[p] = ev_valid[p] & (ev_path[10*p +: 2] == BANK[1:0]);
      lane_full[p]  = lane_count_high[p];
      lane_write[p] = lane_event[p] & ~lane_full[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 4'd0;
    end else begin
      drop_count <= 4'($countones(lane_event & lane_full));
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [WIDTH-1:0] slot_zero [LANES];
  logic [WIDTH-1:0] slot_one  [LANES];

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [1:0]       lane_count;
    logic [WIDTH-1:0] entry [2];

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic             entry_clk;
      logic [WIDTH-1:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (lane_write[p] & (lane_write_slot[p] == 1'(s))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= {ev_kind[2*p +: 2], ev_path[10*p+2 +: 8], ev_b[40*p +: 40], ev_a[40*p +: 40]};
      end

      assign entry[s] = entry_data;
    end

    assign slot_zero[p] = entry[0];
    assign slot_one[p]  = entry[1];

    assign lane_count_high[p] = lane_count[1];

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_count         <= 2'd0;
        lane_write_slot[p] <= 1'b0;
        lane_read_slot[p]  <= 1'b0;
      end else begin
        lane_count <= lane_count + {1'b0, lane_write[p]} - {1'b0, lane_pop[p]};
        if (lane_write[p]) begin
          lane_write_slot[p] <= ~lane_write_slot[p];
        end
        if (lane_pop[p]) begin
          lane_read_slot[p] <= ~lane_read_slot[p];
        end
      end
    end
  end

  // ==========================================================================
  // Word order
  // ==========================================================================
  // Each word that wrote any entry leaves its position mask here. The head
  // mask holds the positions of the oldest word still queued, so events
  // leave in word order and by position within a word.
  logic [LANES-1:0] head_mask;
  logic [LANES-1:0] head_pick;
  logic [LANES-1:0] head_left;
  logic [LANES-1:0] word_mask [WORDS];
  logic [3:0]       word_write;
  logic [3:0]       word_read;
  logic [4:0]       word_count;
  logic             word_push;
  logic             word_pop;
  logic             word_bypass;
  logic             pop;

  assign pop       = q_pop & q_valid;
  assign head_pick = head_mask & ~(head_mask - 8'd1);
  assign head_left = pop ? head_mask & ~head_pick : head_mask;
  assign lane_pop  = pop ? head_pick : '0;

  assign word_pop    = (head_left == '0) & (word_count != 5'd0);
  assign word_bypass = (head_left == '0) & (word_count == 5'd0);
  assign word_push   = (lane_write != '0) & ~word_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_mask  <= '0;
      word_write <= 4'd0;
      word_read  <= 4'd0;
      word_count <= 5'd0;
    end else begin
      if (word_pop) begin
        head_mask <= word_mask[word_read];
        word_read <= word_read + 4'd1;
      end else if (word_bypass) begin
        head_mask <= lane_write;
      end else begin
        head_mask <= head_left;
      end
      if (word_push) begin
        word_write <= word_write + 4'd1;
      end
      word_count <= word_count + {4'd0, word_push} - {4'd0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      word_mask[word_write] <= lane_write;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int p = 0; p < LANES; p++) begin
      head = head | (head_pick[p] & ~lane_read_slot[p] ? slot_zero[p] : '0);
      head = head | (head_pick[p] & lane_read_slot[p] ? slot_one[p] : '0);
    end
  end

  assign q_valid = head_mask != '0;
  assign q_kind  = head[89:88];
  assign q_row   = head[87:80];
  assign q_b     = head[79:40];
  assign q_tag   = head[79:72];
  assign q_a     = head[39:0];

endmodule
