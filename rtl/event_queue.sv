// ============================================================================
// event_queue.sv  Per-bank event queue, sixteen entries
// ============================================================================
module event_queue #(
  parameter  int NUM_BANKS = 2,
  parameter  int BANK      = 0,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic [7:0]          ev_valid,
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
  // The events of a word for this bank take consecutive entries from the
  // write pointer in position order. Entry e sits in column e mod 8, so the
  // events of one word reach different columns and each column needs only
  // one write port.
  logic [4:0]       count;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       free;
  logic [LANES-1:0] lane_event;
  logic [LANES-1:0] lane_write;
  logic [2:0]       lane_column [LANES];
  logic [3:0]       offered;
  logic [4:0]       accepted;
  logic             pop;

  assign free = 5'd16 - count;
  assign pop  = q_pop & q_valid;

  always_comb begin
    offered = 4'd0;
    for (int p = 0; p < LANES; p++) begin
      lane_event[p]  = ev_valid[p] & (ev_path[10*p +: BANK_BITS] == BANK[BANK_BITS-1:0]);
      lane_write[p]  = lane_event[p] & ({1'b0, offered} < free);
      lane_column[p] = write_pointer[2:0] + offered[2:0];
      offered        = offered + {3'd0, lane_event[p]};
    end
  end

  assign accepted = ({1'b0, offered} > free) ? free : {1'b0, offered};

  // ==========================================================================
  // Column write ports
  // ==========================================================================
  logic [COLUMNS-1:0] column_write;
  logic [COLUMNS-1:0] column_row;
  logic [WIDTH-1:0]   column_data [COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_write[c] = 1'b0;
      column_row[c]   = write_pointer[3] ^ (3'(c) < write_pointer[2:0]);
      column_data[c]  = '0;
      for (int p = 0; p < LANES; p++) begin
        if (lane_write[p] && lane_column[p] == 3'(c)) begin
          column_write[c] = 1'b1;
          column_data[c]  = column_data[c]
                          | {ev_kind[2*p +: 2], ev_path[10*p+BANK_BITS +: ROW_BITS], ev_b[40*p +: 40], ev_a[40*p +: 40]};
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
  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 5'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      drop_count    <= 4'd0;
    end else begin
      count         <= count + accepted - {4'd0, pop};
      write_pointer <= write_pointer + accepted[3:0];
      drop_count    <= offered - accepted[3:0];
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head = head | ((read_pointer == 4'(e)) ? entry[e] : '0);
    end
  end

  assign q_valid = count != 5'd0;
  assign q_kind  = q_valid ? head[WIDTH-1 -: 2] : 2'd0;
  assign q_row   = q_valid ? head[80 +: ROW_BITS] : '0;
  assign q_b     = head[79:40];
  assign q_tag   = head[79:72];
  assign q_a     = head[39:0];

endmodule
