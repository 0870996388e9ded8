// ============================================================================
// event_queue.sv  Per-bank event queue, sixteen entries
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
  input  logic [63:0]  ev_tag,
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
  localparam int ENTRIES = 16;
  localparam int WIDTH   = 98;

  // ==========================================================================
  // Lane match and slot offsets
  // ==========================================================================
  logic [LANES-1:0] lane_match;
  logic [3:0]       lane_offset [LANES];
  logic [3:0]       match_total;

  always_comb begin
    match_total = 4'd0;
    for (int p = 0; p < LANES; p++) begin
      lane_match[p]  = ev_valid[p] & (ev_path[10*p +: 2] == BANK[1:0]);
      lane_offset[p] = match_total;
      match_total    = match_total + {3'd0, lane_match[p]};
    end
  end

  logic [LANES-1:0] in_match;
  logic [3:0]       in_offset [LANES];
  logic [3:0]       in_total;
  logic [WIDTH-1:0] in_event  [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_match <= '0;
      in_total <= 4'd0;
      for (int p = 0; p < LANES; p++) begin
        in_offset[p] <= 4'd0;
        in_event[p]  <= '0;
      end
    end else begin
      in_match <= lane_match;
      in_total <= match_total;
      for (int p = 0; p < LANES; p++) begin
        in_offset[p] <= lane_offset[p];
        if (lane_match[p]) begin
          in_event[p] <= {ev_kind[2*p +: 2], ev_path[10*p+2 +: 8], ev_tag[8*p +: 8], ev_a[40*p +: 40], ev_b[40*p +: 40]};
        end
      end
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic [4:0] count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] free;
  logic [4:0] accepted;
  logic       pop;

  assign free     = 5'd16 - count;
  assign accepted = ({1'b0, in_total} > free) ? free : {1'b0, in_total};
  assign pop      = q_pop & q_valid;

  // ==========================================================================
  // Entry writes
  // ==========================================================================
  logic [ENTRIES-1:0] entry_write;
  logic [WIDTH-1:0]   entry_data [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e]  = in_event[0];
      for (int p = 0; p < LANES; p++) begin
        if (in_match[p] && ({1'b0, in_offset[p]} < free) && (write_pointer + in_offset[p] == 4'(e))) begin
          entry_write[e] = 1'b1;
          entry_data[e]  = in_event[p];
        end
      end
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================
  logic             storage_clk;
  logic [WIDTH-1:0] entry [ENTRIES];

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      ((|entry_write) | rst),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        entry[e] <= '0;
      end else if (entry_write[e]) begin
        entry[e] <= entry_data[e];
      end
    end
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 5'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      drop_count    <= 4'd0;
    end else begin
      count         <= count + accepted - {4'd0, pop};
      write_pointer <= write_pointer + accepted[3:0];
      drop_count    <= in_total - accepted[3:0];
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign q_valid = count != 5'd0;
  assign {q_kind, q_row, q_tag, q_a, q_b} = entry[read_pointer];

endmodule
