// ============================================================================
// event_queue_crossbar.sv  Event queue of the frozen RTL, full column crossbar
// ============================================================================
// Generated: rtl/event_queue.sv as frozen at commit 7546b2e, module renamed
//   git show 7546b2e:rtl/event_queue.sv | sed 's/^module event_queue /module event_queue_crossbar /'
// (header lines replaced by these). tests/test_queue_network.py runs the
// queue's new write networks against it.
module event_queue_crossbar #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic [7:0]          lane_valid,
  input  logic [23:0]         lane_offset,
  input  logic [3:0]          lane_count,
  input  logic [15:0]         ev_kind,
  input  logic [79:0]         ev_path,
  input  logic [319:0]        ev_a,
  input  logic [319:0]        ev_b,
  output logic                q_valid,
  output logic [1:0]          q_kind,
  output logic [ROW_BITS-1:0] q_row,
  output logic [7:0]          q_tag,
  output logic [39:0]         q_a,
  output logic [39:0]         q_b,
  input  logic                q_pop,
  output logic [3:0]          drop_count
);

  localparam int LANES   = 8;
  localparam int COLUMNS = 8;
  localparam int ENTRIES = 16;
  localparam int WIDTH   = 82 + ROW_BITS;

  // ==========================================================================
  // Admission
  // ==========================================================================
  // The extractor gives each of this bank's events its offset among the
  // bank's events of the word, and their number, from registers. Event k
  // of a word takes entry write_pointer + k, so column c takes the event
  // whose offset is c - write_pointer, and is written when that offset is
  // below both the number of events and the free entries. Entry e sits in
  // column e mod 8, so each column needs only one write port.
  logic [4:0]       count;
  logic [3:0]       write_pointer;
  logic [4:0]       free;
  logic [4:0]       accepted;
  logic             pop;
  logic [2:0]       offset    [LANES];
  logic [WIDTH-1:0] lane_data [LANES];

  assign free     = 5'd16 - count;
  assign pop      = q_pop & q_valid;
  assign accepted = ({1'b0, lane_count} > free) ? free : {1'b0, lane_count};

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      offset[p]    = lane_offset[3*p +: 3];
      lane_data[p] = {ev_kind[2*p +: 2], ev_path[10*p+BANK_BITS +: ROW_BITS], ev_b[40*p +: 40], ev_a[40*p +: 40]};
    end
  end

  // ==========================================================================
  // Column write ports
  // ==========================================================================
  logic [COLUMNS-1:0] column_write;
  logic [COLUMNS-1:0] column_row;
  logic [2:0]         column_offset [COLUMNS];
  logic [WIDTH-1:0]   column_data   [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_offset[c] = 3'(c) - write_pointer[2:0];
      column_write[c]  = ({1'b0, column_offset[c]} < lane_count) & ({2'd0, column_offset[c]} < free);
      column_row[c]    = write_pointer[3] ^ (3'(c) < write_pointer[2:0]);
      column_data[c]   = '0;
      for (int p = 0; p < LANES; p++) begin
        if (lane_valid[p] && offset[p] == column_offset[c]) begin
          column_data[c] = column_data[c] | lane_data[p];
        end
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Entries carry no reset, because nothing reads an entry that was not
  // written since the last reset.
  logic [WIDTH-1:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int COLUMN = e % COLUMNS;
    localparam int ROW    = e / COLUMNS;

    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (column_write[COLUMN] & (column_row[COLUMN] == 1'(ROW))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= column_data[COLUMN];
    end

    assign entry[e] = entry_data;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  // The read pointer is one-hot, so that the head select needs no decoder.
  logic [ENTRIES-1:0] read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 5'd0;
      write_pointer <= 4'd0;
      read_select   <= ENTRIES'(1);
      drop_count    <= 4'd0;
      q_valid       <= 1'b0;
    end else begin
      count         <= count + accepted - {4'd0, pop};
      write_pointer <= write_pointer + accepted[3:0];
      drop_count    <= lane_count - accepted[3:0];
      q_valid       <= (lane_count != 4'd0) | (count > 5'd1) | ((count == 5'd1) & ~pop);
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // The head is registered from the entry under the read pointer, or from
  // the word's first event when the queue is empty. The bank pops only in
  // its select cycles, which are never adjacent, so in every select cycle
  // the register holds the head as the entries hold it then.
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] entry_head;
  logic [WIDTH-1:0] first_event;

  always_comb begin
    entry_head  = '0;
    first_event = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_head = entry_head | (read_select[e] ? entry[e] : '0);
    end
    for (int p = 0; p < LANES; p++) begin
      first_event = first_event | ((lane_valid[p] && offset[p] == 3'd0) ? lane_data[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    head <= (count == 5'd0) ? first_event : entry_head;
  end

  assign q_kind = q_valid ? head[WIDTH-1 -: 2] : 2'd0;
  assign q_row  = q_valid ? head[80 +: ROW_BITS] : '0;
  assign q_b    = head[79:40];
  assign q_tag  = head[79:72];
  assign q_a    = head[39:0];

endmodule
