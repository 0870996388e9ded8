// ============================================================================
// event_queue.sv  Per-bank event queue, sixteen entries
// ============================================================================
module event_queue #(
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
  // Event k of the word goes to column (write_pointer + k) mod 8. Two
  // networks of 2:1 steps carry it there instead of a full crossbar of
  // eight lanes into eight columns, whose wiring overflowed global routing
  // in the queue's area. The first network closes the gaps: lane p moves
  // down by p - offset[p], the number of lanes below it without an event
  // of this bank, in steps of 1, 2 and 4 taken from that shift's bits,
  // lowest first. Offsets rise by one from event to event and the shifts
  // never fall, so two events never meet in a step, and position k ends
  // up holding event k. The second network rotates the packed events by
  // write_pointer, in steps of 1, 2 and 4.
  logic [COLUMNS-1:0] column_write;
  logic [COLUMNS-1:0] column_row;
  logic [2:0]         column_offset [COLUMNS];
  logic [WIDTH-1:0]   column_data   [COLUMNS];
  logic               pack_valid    [LANES];
  logic [2:0]         pack_shift    [LANES];
  logic [WIDTH-1:0]   pack_data     [LANES];
  logic               step_valid    [LANES];
  logic [2:0]         step_shift    [LANES];
  logic [WIDTH-1:0]   step_data     [LANES];
  logic [WIDTH-1:0]   rotate_data   [COLUMNS];
  logic               keep          [LANES];
  logic               take          [LANES];

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      pack_valid[p] = lane_valid[p];
      pack_shift[p] = 3'(p) - offset[p];
      pack_data[p]  = lane_valid[p] ? lane_data[p] : '0;
    end
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < LANES; i++) begin
        // Position i keeps its own event unless that moves on in this
        // step, and takes the event 2**s above it if that one moves.
        keep[i]       = pack_valid[i] & ~pack_shift[i][s];
        take[i]       = (i + (1 << s) < LANES) & pack_valid[(i + (1 << s)) % LANES]
                        & pack_shift[(i + (1 << s)) % LANES][s];
        step_valid[i] = keep[i] | take[i];
        step_shift[i] = (keep[i] ? pack_shift[i] : 3'd0) | (take[i] ? pack_shift[(i + (1 << s)) % LANES] : 3'd0);
        step_data[i]  = (keep[i] ? pack_data[i] : '0) | (take[i] ? pack_data[(i + (1 << s)) % LANES] : '0);
      end
      for (int i = 0; i < LANES; i++) begin
        pack_valid[i] = step_valid[i];
        pack_shift[i] = step_shift[i];
        pack_data[i]  = step_data[i];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      rotate_data[c] = pack_data[c];
    end
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        step_data[c] = write_pointer[s] ? rotate_data[(c + COLUMNS - (1 << s)) % COLUMNS] : rotate_data[c];
      end
      for (int c = 0; c < COLUMNS; c++) begin
        rotate_data[c] = step_data[c];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_offset[c] = 3'(c) - write_pointer[2:0];
      column_write[c]  = ({1'b0, column_offset[c]} < lane_count) & ({2'd0, column_offset[c]} < free);
      column_row[c]    = write_pointer[3] ^ (3'(c) < write_pointer[2:0]);
      column_data[c]   = rotate_data[c];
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
    entry_head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_head = entry_head | (read_select[e] ? entry[e] : '0);
    end
  end

  // The word's first event is the first packed one.
  assign first_event = pack_data[0];

  always_ff @(posedge clk) begin
    head <= (count == 5'd0) ? first_event : entry_head;
  end

  assign q_kind = q_valid ? head[WIDTH-1 -: 2] : 2'd0;
  assign q_row  = q_valid ? head[80 +: ROW_BITS] : '0;
  assign q_b    = head[79:40];
  assign q_tag  = head[79:72];
  assign q_a    = head[39:0];

endmodule
