// ============================================================================
// skinkor_oam.sv  Path delay-measurement engine, top level
// ============================================================================
module skinkor_oam #(
  parameter  int NUM_BANKS = 2,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS  = 10 - BANK_BITS
) (
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         tod_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_tod_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [527:0] rx_in_block,
  input  logic [79:0]  rx_in_path,
  input  logic [7:0]   rx_in_valid,
  output logic [527:0] rx_out_block,
  output logic [79:0]  rx_out_path,
  output logic [7:0]   rx_out_valid,
  input  logic [527:0] tx_in_block,
  input  logic [79:0]  tx_in_path,
  input  logic [7:0]   tx_in_valid,
  output logic [527:0] tx_out_block,
  output logic [79:0]  tx_out_path,
  output logic [7:0]   tx_out_valid,
  output logic [63:0]  result_data,
  output logic         result_valid,
  input  logic         result_ready,
  input  logic [79:0]  tod_time,
  input  logic         tod_valid,
  input  logic [63:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [63:0]  ring_out_data,
  output logic         ring_out_valid
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic core_root;
  logic half_root;
  logic tod_root;
  logic ring_root;

  clock_mux u_core_mux (.func_clk(core_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(core_root));
  clock_mux u_half_mux (.func_clk(half_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(half_root));
  clock_mux u_tod_mux  (.func_clk(tod_clk),  .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(tod_root));
  clock_mux u_ring_mux (.func_clk(ring_clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(ring_root));

  // ==========================================================================
  // Resets, own domain and crossing views
  // ==========================================================================
  logic core_rst;
  logic half_rst;
  logic tod_rst;
  logic ring_rst;
  logic tod_rst_in_core;
  logic core_rst_in_tod;
  logic ring_rst_in_core;
  logic core_rst_in_ring;
  logic half_rst_in_core;
  logic core_rst_in_half;

  reset_sync u_core_reset      (.clk(core_root), .rst_n(rst_core_n), .test_mode(test_mode), .rst(core_rst));
  reset_sync u_half_reset      (.clk(half_root), .rst_n(rst_half_n), .test_mode(test_mode), .rst(half_rst));
  reset_sync u_tod_reset       (.clk(tod_root),  .rst_n(rst_tod_n),  .test_mode(test_mode), .rst(tod_rst));
  reset_sync u_ring_reset      (.clk(ring_root), .rst_n(rst_ring_n), .test_mode(test_mode), .rst(ring_rst));
  reset_sync u_tod_reset_core  (.clk(core_root), .rst_n(rst_tod_n),  .test_mode(test_mode), .rst(tod_rst_in_core));
  reset_sync u_core_reset_tod  (.clk(tod_root),  .rst_n(rst_core_n), .test_mode(test_mode), .rst(core_rst_in_tod));
  reset_sync u_ring_reset_core (.clk(core_root), .rst_n(rst_ring_n), .test_mode(test_mode), .rst(ring_rst_in_core));
  reset_sync u_core_reset_ring (.clk(ring_root), .rst_n(rst_core_n), .test_mode(test_mode), .rst(core_rst_in_ring));
  reset_sync u_half_reset_core (.clk(core_root), .rst_n(rst_half_n), .test_mode(test_mode), .rst(half_rst_in_core));
  reset_sync u_core_reset_half (.clk(half_root), .rst_n(rst_core_n), .test_mode(test_mode), .rst(core_rst_in_half));

  // Core reset copies
  // Each core unit takes its own registered copy of the synchronized reset,
  // to keep the reset fan-out a short path. The keep attribute stops
  // synthesis from merging the copies back into one flop.
  logic                 timestamp_rst;
  logic                 rx_rst;
  logic                 tx_rst;
  logic                 insert_rst;
  logic                 result_rst;
  logic                 ring_core_rst;
  logic [NUM_BANKS-1:0] queue_rst;
  logic [NUM_BANKS-1:0] bank_rst;
  logic [NUM_BANKS-1:0] scheduler_rst;

  (* keep *) always_ff @(posedge core_root) timestamp_rst <= core_rst;
  (* keep *) always_ff @(posedge core_root) rx_rst        <= core_rst;
  (* keep *) always_ff @(posedge core_root) tx_rst        <= core_rst;
  (* keep *) always_ff @(posedge core_root) insert_rst    <= core_rst;
  (* keep *) always_ff @(posedge core_root) result_rst    <= core_rst;
  (* keep *) always_ff @(posedge core_root) ring_core_rst <= core_rst;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_rst
    (* keep *) always_ff @(posedge core_root) queue_rst[bank]     <= core_rst;
    (* keep *) always_ff @(posedge core_root) bank_rst[bank]      <= core_rst;
    (* keep *) always_ff @(posedge core_root) scheduler_rst[bank] <= core_rst;
  end

  // Chains are stitched after placement
  assign scan_out = 16'h0000;

  // ==========================================================================
  // Time
  // ==========================================================================
  logic         time_locked;
  logic         tod_jump;
  logic [383:0] rx_stamp;
  logic [383:0] tx_stamp;

  timestamp_unit u_timestamp (
    .clk             (core_root),
    .rst             (timestamp_rst),
    .test_enable     (scan_en),
    .tod_clk         (tod_root),
    .tod_rst         (tod_rst),
    .tod_rst_in_core (tod_rst_in_core),
    .core_rst_in_tod (core_rst_in_tod),
    .tod_time        (tod_time),
    .tod_valid       (tod_valid),
    .time_locked     (time_locked),
    .tod_jump        (tod_jump),
    .rx_stamp        (rx_stamp),
    .tx_stamp        (tx_stamp)
  );

  // ==========================================================================
  // Enables
  // ==========================================================================
  // Every unit takes its own registered copy of the enable, so the sweep
  // and lock flops drive only these copies. Events and insertion start one
  // cycle after the sweep ends and time locks. The keep attribute stops
  // synthesis from merging the copies, which are placed apart.
  logic [NUM_BANKS-1:0] bank_sweep;
  logic [NUM_BANKS-1:0] scheduler_sweep;
  logic                 sweep_busy;
  logic                 engine_enable;
  logic                 rx_enable;
  logic                 tx_enable;
  logic [NUM_BANKS-1:0] scheduler_enable;
  logic                 status_sweep;

  assign sweep_busy    = (|bank_sweep) | (|scheduler_sweep);
  assign engine_enable = time_locked & ~sweep_busy;

  (* keep *) always_ff @(posedge core_root) rx_enable <= engine_enable & ~core_rst;
  (* keep *) always_ff @(posedge core_root) tx_enable <= engine_enable & ~core_rst;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_enable
    (* keep *) always_ff @(posedge core_root) scheduler_enable[bank] <= engine_enable & ~core_rst;
  end

  always_ff @(posedge core_root) begin
    if (core_rst) begin
      status_sweep <= 1'b1;
    end else begin
      status_sweep <= sweep_busy;
    end
  end

  // ==========================================================================
  // Rx extraction
  // ==========================================================================
  logic [8*NUM_BANKS-1:0]  ev_bank_valid;
  logic [24*NUM_BANKS-1:0] ev_bank_offset;
  logic [4*NUM_BANKS-1:0]  ev_bank_count;
  logic [15:0]             ev_kind;
  logic [79:0]             ev_path;
  logic [319:0]            ev_a;
  logic [319:0]            ev_b;
  logic [3:0]              received_count;

  rx_extractor #(.NUM_BANKS(NUM_BANKS)) u_rx_extractor (
    .clk            (core_root),
    .rst            (rx_rst),
    .rx_in_block    (rx_in_block),
    .rx_in_path     (rx_in_path),
    .rx_in_valid    (rx_in_valid),
    .rx_out_block   (rx_out_block),
    .rx_out_path    (rx_out_path),
    .rx_out_valid   (rx_out_valid),
    .rx_stamp       (rx_stamp),
    .events_enable  (rx_enable),
    .ev_bank_valid  (ev_bank_valid),
    .ev_bank_offset (ev_bank_offset),
    .ev_bank_count  (ev_bank_count),
    .ev_kind        (ev_kind),
    .ev_path        (ev_path),
    .ev_a           (ev_a),
    .ev_b           (ev_b),
    .received_count (received_count)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [4*NUM_BANKS-1:0]        event_drop_count;
  logic [NUM_BANKS-1:0]          alloc_req;
  logic [ROW_BITS*NUM_BANKS-1:0] alloc_row;
  logic [ROW_BITS*NUM_BANKS-1:0] alloc_next_row;
  logic [40*NUM_BANKS-1:0]       alloc_t1;
  logic [40*NUM_BANKS-1:0]       alloc_t2;
  logic [8*NUM_BANKS-1:0]        alloc_tag;
  logic [NUM_BANKS-1:0]          alloc_grant;
  logic [NUM_BANKS-1:0]          sched_req;
  logic [ROW_BITS*NUM_BANKS-1:0] sched_row;
  logic [ROW_BITS*NUM_BANKS-1:0] sched_next_row;
  logic [NUM_BANKS-1:0]          sched_kind;
  logic [NUM_BANKS-1:0]          sched_grant;
  logic [NUM_BANKS-1:0]          bank_result_valid;
  logic [64*NUM_BANKS-1:0]       bank_result_data;
  logic [NUM_BANKS-1:0]          tag_mismatch;
  logic [NUM_BANKS-1:0]          negative_delay;
  logic [NUM_BANKS-1:0]          reg_req;
  logic [NUM_BANKS-1:0]          reg_clear;
  logic [ROW_BITS*NUM_BANKS-1:0] reg_row;
  logic [3*NUM_BANKS-1:0]        reg_field;
  logic [NUM_BANKS-1:0]          reg_done;
  logic [32*NUM_BANKS-1:0]       reg_rdata;
  logic [NUM_BANKS-1:0]          creg_req;
  logic [NUM_BANKS-1:0]          creg_write;
  logic [ROW_BITS*NUM_BANKS-1:0] creg_row;
  logic [22*NUM_BANKS-1:0]       creg_wdata;
  logic [NUM_BANKS-1:0]          creg_done;
  logic [23*NUM_BANKS-1:0]       creg_rdata;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                q_valid;
    logic [1:0]          q_kind;
    logic [ROW_BITS-1:0] q_row;
    logic [7:0]          q_tag;
    logic [39:0]         q_a;
    logic [39:0]         q_b;
    logic                q_pop;
    logic                fetch_valid;
    logic [ROW_BITS-1:0] fetch_row;
    logic                fetch_ack;
    logic                mark_valid;
    logic [ROW_BITS-1:0] mark_row;

    event_queue #(.NUM_BANKS(NUM_BANKS)) u_queue (
      .clk         (core_root),
      .rst         (queue_rst[bank]),
      .test_enable (scan_en),
      .lane_valid  (ev_bank_valid[8*bank+:8]),
      .lane_offset (ev_bank_offset[24*bank+:24]),
      .lane_count  (ev_bank_count[4*bank+:4]),
      .ev_kind     (ev_kind),
      .ev_path     (ev_path),
      .ev_a        (ev_a),
      .ev_b        (ev_b),
      .q_valid     (q_valid),
      .q_kind      (q_kind),
      .q_row       (q_row),
      .q_tag       (q_tag),
      .q_a         (q_a),
      .q_b         (q_b),
      .q_pop       (q_pop),
      .drop_count  (event_drop_count[4*bank+:4])
    );

    context_bank #(.NUM_BANKS(NUM_BANKS), .BANK(bank)) u_bank (
      .clk            (core_root),
      .rst            (bank_rst[bank]),
      .test_enable    (scan_en),
      .sweep_busy     (bank_sweep[bank]),
      .q_valid        (q_valid),
      .q_kind         (q_kind),
      .q_row          (q_row),
      .q_tag          (q_tag),
      .q_a            (q_a),
      .q_b            (q_b),
      .q_pop          (q_pop),
      .fetch_valid    (fetch_valid),
      .fetch_row      (fetch_row),
      .fetch_ack      (fetch_ack),
      .mark_valid     (mark_valid),
      .mark_row       (mark_row),
      .reg_req        (reg_req[bank]),
      .reg_clear      (reg_clear[bank]),
      .reg_row        (reg_row[ROW_BITS*bank+:ROW_BITS]),
      .reg_field      (reg_field[3*bank+:3]),
      .reg_done       (reg_done[bank]),
      .reg_rdata      (reg_rdata[32*bank+:32]),
      .alloc_req      (alloc_req[bank]),
      .alloc_row      (alloc_row[ROW_BITS*bank+:ROW_BITS]),
      .alloc_next_row (alloc_next_row[ROW_BITS*bank+:ROW_BITS]),
      .alloc_t1       (alloc_t1[40*bank+:40]),
      .alloc_t2       (alloc_t2[40*bank+:40]),
      .alloc_tag      (alloc_tag[8*bank+:8]),
      .alloc_grant    (alloc_grant[bank]),
      .result_valid   (bank_result_valid[bank]),
      .result_data    (bank_result_data[64*bank+:64]),
      .tag_mismatch   (tag_mismatch[bank]),
      .negative_delay (negative_delay[bank])
    );

    tx_scheduler #(.NUM_BANKS(NUM_BANKS)) u_scheduler (
      .clk            (core_root),
      .rst            (scheduler_rst[bank]),
      .test_enable    (scan_en),
      .tx_enable      (scheduler_enable[bank]),
      .sweep_busy     (scheduler_sweep[bank]),
      .sched_req      (sched_req[bank]),
      .sched_row      (sched_row[ROW_BITS*bank+:ROW_BITS]),
      .sched_next_row (sched_next_row[ROW_BITS*bank+:ROW_BITS]),
      .sched_kind     (sched_kind[bank]),
      .sched_grant    (sched_grant[bank]),
      .mark_valid     (mark_valid),
      .mark_row       (mark_row),
      .fetch_valid    (fetch_valid),
      .fetch_row      (fetch_row),
      .fetch_ack      (fetch_ack),
      .creg_req       (creg_req[bank]),
      .creg_write     (creg_write[bank]),
      .creg_row       (creg_row[ROW_BITS*bank+:ROW_BITS]),
      .creg_wdata     (creg_wdata[22*bank+:22]),
      .creg_done      (creg_done[bank]),
      .creg_rdata     (creg_rdata[23*bank+:23])
    );
  end

  // ==========================================================================
  // Tx insertion
  // ==========================================================================
  logic [15:0]            ent_ready;
  logic [ROW_BITS*16-1:0] ent_row;
  logic [31:0]            ent_message;
  logic [767:0]           ent_value;
  logic [15:0]            ent_sent;
  logic [15:0]            ent_capture;
  logic [15:0]            ent_capture_high;
  logic [4:0]             missed_count;
  logic [3:0]             sent_count;

  insert_buffer #(.NUM_BANKS(NUM_BANKS)) u_insert_buffer (
    .clk              (core_root),
    .rst              (insert_rst),
    .test_enable      (scan_en),
    .bank_req         (alloc_req),
    .bank_row         (alloc_row),
    .bank_next_row    (alloc_next_row),
    .bank_t1          (alloc_t1),
    .bank_t2          (alloc_t2),
    .bank_tag         (alloc_tag),
    .bank_grant       (alloc_grant),
    .sched_req        (sched_req),
    .sched_row        (sched_row),
    .sched_next_row   (sched_next_row),
    .sched_kind       (sched_kind),
    .sched_grant      (sched_grant),
    .ent_ready        (ent_ready),
    .ent_row          (ent_row),
    .ent_message      (ent_message),
    .ent_value        (ent_value),
    .ent_sent         (ent_sent),
    .ent_capture      (ent_capture),
    .ent_capture_high (ent_capture_high),
    .stamp_low        (tx_stamp[39:0]),
    .missed_count     (missed_count)
  );

  tx_inserter #(.NUM_BANKS(NUM_BANKS)) u_tx_inserter (
    .clk              (core_root),
    .rst              (tx_rst),
    .tx_in_block      (tx_in_block),
    .tx_in_path       (tx_in_path),
    .tx_in_valid      (tx_in_valid),
    .tx_out_block     (tx_out_block),
    .tx_out_path      (tx_out_path),
    .tx_out_valid     (tx_out_valid),
    .tx_stamp         (tx_stamp),
    .tx_enable        (tx_enable),
    .ent_ready        (ent_ready),
    .ent_row          (ent_row),
    .ent_message      (ent_message),
    .ent_value        (ent_value),
    .ent_sent         (ent_sent),
    .ent_capture      (ent_capture),
    .ent_capture_high (ent_capture_high),
    .sent_count       (sent_count)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  logic [2:0] result_drop_count;

  result_path #(.NUM_BANKS(NUM_BANKS)) u_result_path (
    .clk              (core_root),
    .rst              (result_rst),
    .test_enable      (scan_en),
    .half_clk         (half_root),
    .half_rst         (half_rst),
    .half_rst_in_core (half_rst_in_core),
    .core_rst_in_half (core_rst_in_half),
    .bank_valid       (bank_result_valid),
    .bank_data        (bank_result_data),
    .result_data      (result_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .drop_count       (result_drop_count)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  ring_node #(.NUM_BANKS(NUM_BANKS)) u_ring_node (
    .ring_clk          (ring_root),
    .ring_rst          (ring_rst),
    .core_clk          (core_root),
    .core_rst          (ring_core_rst),
    .test_enable       (scan_en),
    .core_rst_in_ring  (core_rst_in_ring),
    .ring_rst_in_core  (ring_rst_in_core),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .reg_req           (reg_req),
    .reg_clear         (reg_clear),
    .reg_row           (reg_row),
    .reg_field         (reg_field),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .creg_req          (creg_req),
    .creg_write        (creg_write),
    .creg_row          (creg_row),
    .creg_wdata        (creg_wdata),
    .creg_done         (creg_done),
    .creg_rdata        (creg_rdata),
    .event_drop_count  (event_drop_count),
    .result_drop_count (result_drop_count),
    .missed_count      (missed_count),
    .tag_mismatch      (tag_mismatch),
    .negative_delay    (negative_delay),
    .tod_jump          (tod_jump),
    .received_count    (received_count),
    .sent_count        (sent_count),
    .sweep_busy        (status_sweep),
    .time_locked       (time_locked)
  );

  // scan_in is read only by the chains stitched after placement
  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
