// ============================================================================
// skinkor_oam_tb.sv  Self-checking top-level testbench
// ============================================================================
// Half a core period is 444.45 ps, so the precision must reach femtoseconds
`timescale 1ns/1fs

module skinkor_oam_tb #(
  parameter int NUM_BANKS = 2
);

  // Ports
  logic         core_clk, half_clk, tod_clk, ring_clk, scan_clk;
  logic         rst_core_n, rst_half_n, rst_tod_n, rst_ring_n;
  logic         test_mode, scan_en;
  logic [15:0]  scan_in, scan_out;
  logic [527:0] rx_in_block, rx_out_block, tx_in_block, tx_out_block;
  logic [79:0]  rx_in_path, rx_out_path, tx_in_path, tx_out_path;
  logic [7:0]   rx_in_valid, rx_out_valid, tx_in_valid, tx_out_valid;
  logic [63:0]  result_data;
  logic         result_valid, result_ready;
  logic [79:0]  tod_time;
  logic         tod_valid;
  logic [63:0]  ring_in_data, ring_out_data;
  logic         ring_in_valid, ring_out_valid;

  // The sign-off build keeps the design's default count, which STATUS must
  // match. BENCH_SETS_BANKS hands NUM_BANKS to the design for a run at the
  // other count.
`ifdef BENCH_SETS_BANKS
  skinkor_oam #(.NUM_BANKS(NUM_BANKS)) dut (
`else
  skinkor_oam dut (
`endif
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .tod_clk       (tod_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_tod_n     (rst_tod_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_in_block   (rx_in_block),
    .rx_in_path    (rx_in_path),
    .rx_in_valid   (rx_in_valid),
    .rx_out_block  (rx_out_block),
    .rx_out_path   (rx_out_path),
    .rx_out_valid  (rx_out_valid),
    .tx_in_block   (tx_in_block),
    .tx_in_path    (tx_in_path),
    .tx_in_valid   (tx_in_valid),
    .tx_out_block  (tx_out_block),
    .tx_out_path   (tx_out_path),
    .tx_out_valid  (tx_out_valid),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .tod_time      (tod_time),
    .tod_valid     (tod_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [65:0] IDLE_BLOCK   = {56'h0, 8'h1E, 2'b10};
  localparam logic [65:0] DATA_BLOCK   = {64'hD47A_0000_5A5A_0000, 2'b01};
  localparam int          RX_LATENCY   = 3;
  localparam int          TX_LATENCY   = 4;
  localparam int          HISTORY      = 16;
  localparam int          TICK         = 1024;
  localparam int          RELEASE      = 65536;
  localparam int          ROWS         = 1024 / NUM_BANKS;
  localparam int          BANK_ENTRIES = 16 / NUM_BANKS;
  localparam int          POOL         = 32;
  localparam int          SPARSE_CYCLE = 700;

  localparam logic [3:0]  OP_READ      = 4'd1;
  localparam logic [3:0]  OP_WRITE     = 4'd2;
  localparam logic [3:0]  OP_READ_RESP = 4'd8;
  localparam logic [3:0]  OP_WRITE_RESP= 4'd9;
  localparam logic [3:0]  OP_ERROR     = 4'd10;

  localparam logic [19:0] ADDR_ID          = 20'h00000;
  localparam logic [19:0] ADDR_STATUS      = 20'h00001;
  localparam logic [19:0] ADDR_CLEAR       = 20'h00002;
  localparam logic [19:0] ADDR_EVENT_DROPS = 20'h00010;
  localparam logic [19:0] ADDR_RESULT_DROPS= 20'h00014;
  localparam logic [19:0] ADDR_MISSED_TX   = 20'h00015;
  localparam logic [19:0] ADDR_TAG_MISMATCH= 20'h00016;
  localparam logic [19:0] ADDR_NEG_DELAYS  = 20'h00017;
  localparam logic [19:0] ADDR_TOD_JUMPS   = 20'h00018;
  localparam logic [19:0] ADDR_OVERLAPS    = 20'h00019;
  localparam logic [19:0] ADDR_RECEIVED    = 20'h0001A;
  localparam logic [19:0] ADDR_SENT        = 20'h0001B;
  localparam logic [19:0] ADDR_CONFIG      = 20'h01000;
  localparam logic [19:0] ADDR_STATS       = 20'h02000;

  localparam logic [31:0] STATS_RESET [6] = '{32'h007F_FFFF, 32'hFF80_0001, 32'h0, 32'h0, 32'h0, 32'h0};

  // Time base, in ninths of a nanosecond (4660 s plus 0.99999 s)
  localparam longint BASE_NINTHS = (64'd4660 * 64'd1000000000 + 64'd999990000) * 64'd9;

  // ==========================================================================
  // State
  // ==========================================================================
  string   test_name;
  int      seed;
  real     period_ns;
  longint  cycle;
  bit      failed;
  longint  watchdog_cycles;

  // Time of day
  longint  tod_offset_ninths;
  int      tod_count;
  int      tod_every;
  bit      tod_drive;
  bit      tod_single;
  real     tod_stretch;

  // Core time against the bench's time, in ninths, once measured
  bit      calibrated;
  longint  core_offset;

  // Traffic modes: 0 idles, 1 workload, 2 background DMR-1 events, 3 pairs
  // on one path, one every five cycles, 4 random events of the pool paths
  int      traffic_mode;
  longint  traffic_start;
  longint  offered_events;
  longint  offered_dmm;
  bit      track;
  logic [9:0] count_path;
  longint  count_issued, count_target, count_start;

  // Stream history for the output checks
  logic [527:0] rx_hist_block [HISTORY];
  logic [79:0]  rx_hist_path  [HISTORY];
  logic [7:0]   rx_hist_valid [HISTORY];
  logic [527:0] tx_hist_block [HISTORY];
  logic [79:0]  tx_hist_path  [HISTORY];
  logic [7:0]   tx_hist_valid [HISTORY];
  bit           stream_check;
  bit           shift_mode;
  longint       tx_plain_from, tx_plain_until;

  // Tx calendar: fixed paths per position, or every row of one bank in turn
  logic [9:0]   tx_paths [8];
  int           tx_rotate_bank;
  bit           tx_absent [1024];

  // Sparse calendar: pool paths at random, and one path with an idle at its
  // own position in every word or only in cycles 0, 3, 6 and 9 of every 700
  int           sparse_path;
  int           sparse_position;
  bit           sparse_every_word;
  logic [63:0]  random_state;

  // Injected Rx frames
  typedef struct {
    logic [527:0] block;
    logic [79:0]  path;
    logic [7:0]   valid;
    int           stamp_mode [8];  // 0 as is, 1 value = stamp, 2 value[39:0] = stamp
    longint       stamp_delta [8]; // ns before the block's own Rx in stamp
    bit           dmm_track [8];
    bit           log_apply;
  } frame_t;
  frame_t       rx_frames [$];
  longint       applied_cycles [$];

  // Markers for the latency figures
  logic [65:0]  rx_marker, tx_marker;
  longint       rx_marker_cycle, tx_marker_cycle;
  longint       rx_latency, tx_latency;
  bit           rx_marker_pending, tx_marker_pending;

  // DMMs sent to the block, per path
  logic [47:0]  dmm_t1    [1024][$];
  longint       dmm_cycle [1024][$];
  int           dmm_pos   [1024][$];
  longint       dmm_t2    [1024][$];

  // Tx messages seen, per path
  int           reply_tag  [1024];
  bit           dmr1_open  [1024];
  int           dmr1_tag   [1024];
  longint       dmr1_delta [1024];
  longint       dmr1_cycle [1024];
  bit           dmr1_exact [1024];
  int           tx_kind_log  [1024][$];
  longint       tx_cycle_log [1024][$];
  int           tx_pos_log   [1024][$];
  logic [47:0]  tx_value_log [1024][$];
  longint       replies_sent [1024];
  longint       tx_dmr1_count, tx_dmr2_count, tx_request_count;

  // Result tracking
  int           expect_two [1024][$];
  int           expect_one [1024][$];
  int           result_tolerance;
  longint       result_count;
  bit           result_hold;
  bit           result_strict;
  logic [63:0]  result_log [$];
  logic [63:0]  path_records [1024][$];
  logic [63:0]  held_data;
  bit           held_valid;
  bit           half_reset_window;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [65:0] oam_block(input logic [3:0] kind, input logic [47:0] value);
    return {value, 4'hC, kind, 8'h4B, 2'b10};
  endfunction

  function automatic bit is_oam_delay(input logic [65:0] block);
    return block[1:0] == 2'b10 && block[9:2] == 8'h4B && block[17:14] == 4'hC &&
           block[13:10] >= 4'd1 && block[13:10] <= 4'd4;
  endfunction

  function automatic longint now_ninths();
    return BASE_NINTHS + 64'd8 * cycle;
  endfunction

  // {seconds[15:0], ns[31:0]} of a time in nanoseconds
  function automatic logic [47:0] ns_stamp(input longint total_ns);
    longint seconds, nanoseconds;
    seconds     = total_ns / 1000000000;
    nanoseconds = total_ns % 1000000000;
    return {seconds[15:0], nanoseconds[31:0]};
  endfunction

  function automatic logic [47:0] stamp48(input longint ninths);
    return ns_stamp(ninths / 9);
  endfunction

  function automatic logic [79:0] time80(input longint ninths);
    longint total_ns, seconds, nanoseconds;
    total_ns    = ninths / 9;
    seconds     = total_ns / 1000000000;
    nanoseconds = total_ns % 1000000000;
    return {seconds[47:0], nanoseconds[31:0]};
  endfunction

  // Stamp the block gives a position in a cycle, in ns, once core_offset is known
  function automatic longint stamp_ns(input longint at_cycle, input int p);
    return (BASE_NINTHS + 64'd8 * at_cycle + core_offset + longint'(p) + 64'd4) / 9;
  endfunction

  // Reference of an injected stamp: the block's own stamp when calibrated
  function automatic longint base_ns(input longint at_cycle, input int p);
    return calibrated ? stamp_ns(at_cycle, p) : (BASE_NINTHS + 64'd8 * at_cycle) / 9;
  endfunction

  function automatic longint abs_value(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // T3 - T2 as DMR-2 carries it: exact while the seconds fields are at most
  // one apart, else saturated with the sign of their difference
  function automatic longint limited_difference(input longint later_ns, input longint earlier_ns);
    logic [7:0] seconds;
    longint     limit;
    seconds = 8'(later_ns / 1000000000 - earlier_ns / 1000000000);
    limit   = (longint'(1) <<< 39) - 1;
    if (seconds == 8'h00 || seconds == 8'h01 || seconds == 8'hFF) return later_ns - earlier_ns;
    return seconds[7] ? -limit : limit;
  endfunction

  function automatic logic [9:0] bank_path(input int row, input int bank);
    return 10'(row * NUM_BANKS + bank);
  endfunction

  function automatic int bank_of(input logic [9:0] path);
    return int'(path) % NUM_BANKS;
  endfunction

  // Index 0 to 3 of a group of four paths, one per bank at four banks. With
  // two banks indices 2 and 3 move to rows 256 up, so the four stay apart.
  function automatic logic [9:0] spread_path(input int row, input int index);
    return bank_path(row + 256 * (index / NUM_BANKS), index % NUM_BANKS);
  endfunction

  // Rows of the stale-path case, one in each of the first mark groups and
  // each with another low nibble
  function automatic int stale_row(input int index);
    return 15 * (index + 1);
  endfunction

  function automatic logic [31:0] status_word(input logic [1:0] flags);
    return {24'd0, 4'(NUM_BANKS), 2'd0, flags};
  endfunction

  // Xorshift, so that a run repeats exactly
  function automatic int random_below(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % 64'(range));
  endfunction

  function automatic logic [9:0] pool_path(input int index);
    return 10'(640 + index);
  endfunction

  function automatic bit sparse_idle(input longint at_cycle);
    longint phase;
    phase = at_cycle % SPARSE_CYCLE;
    return phase == 0 || phase == 3 || phase == 6 || phase == 9;
  endfunction

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, cycle, $realtime);
    failed = 1;
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    core_clk = 1'b0;
    half_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      half_clk = ~half_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // A high phase can be stretched once, to move the next rising edge against
  // core_clk
  initial begin
    tod_clk = 1'b0;
    forever begin
      #1.6 tod_clk = 1'b1;
      #0.8;
      if (tod_stretch > 0.0) #(tod_stretch);
      tod_stretch = 0.0;
      #0.8 tod_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #2.0 ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Time of day
  // ==========================================================================
  // The sample holds the time of the tod_clk edge that takes it, counted in
  // core cycles of exactly 8/9 ns, so it agrees with the stamps' time base.
  function automatic longint tod_truth(input real edge_ns);
    return BASE_NINTHS + longint'($floor(8.0 * (edge_ns - period_ns / 2.0) / period_ns));
  endfunction

  always @(negedge tod_clk) begin
    tod_count <= tod_count + 1;
    tod_valid <= (tod_drive && (tod_count % tod_every == 0)) || tod_single;
    tod_time  <= time80(tod_truth($realtime + 1.6) + tod_offset_ninths);
  end

  // ==========================================================================
  // Stream checker
  // ==========================================================================
  task automatic check_rx();
    int     slot;
    logic [65:0] sent, expected, seen;
    slot = int'((cycle - RX_LATENCY) % HISTORY);
    for (int p = 0; p < 8; p++) begin
      sent     = rx_hist_block[slot][66*p +: 66];
      expected = is_oam_delay(sent) ? IDLE_BLOCK : sent;
      seen     = rx_out_block[66*p +: 66];
      if (seen !== expected)
        fail($sformatf("Rx out position %0d block %h, expected %h (Rx in %h, 3 cycles earlier)",
                       p, seen, expected, sent));
      if (rx_out_path[10*p +: 10] !== rx_hist_path[slot][10*p +: 10])
        fail($sformatf("Rx out position %0d path %h, expected %h", p,
                       rx_out_path[10*p +: 10], rx_hist_path[slot][10*p +: 10]));
      if (rx_out_valid[p] !== rx_hist_valid[slot][p])
        fail($sformatf("Rx out position %0d valid %b, expected %b", p, rx_out_valid[p],
                       rx_hist_valid[slot][p]));
    end
  endtask

  // Inserted block: message order per path, echoes, tags and stamps
  task automatic check_tx_block(input int p, input logic [65:0] block, input logic [9:0] path);
    logic [3:0]  kind;
    logic [7:0]  tag;
    longint      exact_ninths, got, expected, t2;
    int          skipped;
    bit          found;
    kind = block[13:10];
    tag  = block[65:58];
    tx_kind_log[path].push_back(int'(kind));
    tx_cycle_log[path].push_back(cycle);
    tx_pos_log[path].push_back(p);
    tx_value_log[path].push_back(block[65:18]);

    // Request: one block with T1, its own Tx out time
    if (kind == 4'd1 || kind == 4'd2) begin
      tx_request_count++;
      if (dmr1_open[path])
        fail($sformatf("Tx request on path %0d between its DMR-1 and DMR-2", path));
      if (calibrated && block[65:18] !== ns_stamp(stamp_ns(cycle, p)))
        fail($sformatf("Tx request on path %0d position %0d carries T1 %h, expected its Tx out time %h",
                       path, p, block[65:18], ns_stamp(stamp_ns(cycle, p))));
      return;
    end

    // DMR-1: echo of a DMM received, tag of the path's reply count
    if (kind == 4'd3) begin
      tx_dmr1_count++;
      if (dmr1_open[path]) fail($sformatf("Tx DMR-1 on path %0d before the DMR-2 of the last reply", path));
      dmr1_open[path]  = 1;
      dmr1_tag[path]   = tag;
      dmr1_cycle[path] = cycle;
      dmr1_exact[path] = 0;
      dmr1_delta[path] = -1;
      if (!track) return;
      found   = 0;
      skipped = 0;
      while (dmm_t1[path].size() > 0 && !found) begin
        if (dmm_t1[path][0][39:0] == block[57:18]) begin
          found            = 1;
          exact_ninths     = (cycle - dmm_cycle[path][0]) * 8 + (p - dmm_pos[path][0]);
          dmr1_delta[path] = exact_ninths;
          t2               = dmm_t2[path][0];
          if (calibrated && t2 >= 0) begin
            dmr1_exact[path] = 1;
            dmr1_delta[path] = limited_difference(stamp_ns(cycle, p), t2);
          end
        end else begin
          skipped++;
        end
        void'(dmm_t1[path].pop_front());
        void'(dmm_cycle[path].pop_front());
        void'(dmm_pos[path].pop_front());
        void'(dmm_t2[path].pop_front());
      end
      if (!found) fail($sformatf("Tx DMR-1 on path %0d echoes T1 %h of no DMM received", path, block[57:18]));
      if (8'(tag - reply_tag[path] - 1) > 8'(skipped))
        fail($sformatf("Tx DMR-1 on path %0d tag %0d, expected reply count %0d (%0d older DMMs unanswered)",
                       path, tag, 8'(reply_tag[path] + 1), skipped));
      reply_tag[path] = tag;
      replies_sent[path]++;
      return;
    end

    // DMR-2: same tag, T3 - T2 of its DMR-1
    tx_dmr2_count++;
    if (!dmr1_open[path]) fail($sformatf("Tx DMR-2 on path %0d without a DMR-1", path));
    if (tag != 8'(dmr1_tag[path]))
      fail($sformatf("Tx DMR-2 on path %0d tag %0d, DMR-1 had %0d", path, tag, dmr1_tag[path]));
    if (cycle - dmr1_cycle[path] < 3)
      fail($sformatf("Tx DMR-2 on path %0d %0d cycles after its DMR-1, at least 3 expected", path,
                     cycle - dmr1_cycle[path]));
    got = longint'($signed(block[57:18]));
    if (dmr1_exact[path]) begin
      if (got != dmr1_delta[path])
        fail($sformatf("Tx DMR-2 on path %0d T3-T2 %0d ns, expected %0d ns", path, got, dmr1_delta[path]));
    end else if (dmr1_delta[path] >= 0) begin
      if (abs_value(got * 9 - dmr1_delta[path]) > 9)
        fail($sformatf("Tx DMR-2 on path %0d T3-T2 %0d ns, expected %0.2f ns within 1 ns", path, got,
                       real'(dmr1_delta[path]) / 9.0));
    end
    dmr1_open[path] = 0;
  endtask

  task automatic check_tx();
    int     slot;
    logic [65:0] sent, seen;
    logic [9:0]  path;
    logic [9:0]  used [8];
    int          used_count;
    used_count = 0;
    slot = int'((cycle - TX_LATENCY) % HISTORY);
    for (int p = 0; p < 8; p++) begin
      sent = tx_hist_block[slot][66*p +: 66];
      seen = tx_out_block[66*p +: 66];
      path = tx_hist_path[slot][10*p +: 10];
      if (tx_out_path[10*p +: 10] !== path)
        fail($sformatf("Tx out position %0d path %h, expected %h", p, tx_out_path[10*p +: 10], path));
      if (tx_out_valid[p] !== tx_hist_valid[slot][p])
        fail($sformatf("Tx out position %0d valid %b, expected %b", p, tx_out_valid[p], tx_hist_valid[slot][p]));
      if (seen === sent) continue;
      if (!(sent === IDLE_BLOCK && tx_hist_valid[slot][p] === 1'b1 && is_oam_delay(seen)))
        fail($sformatf("Tx out position %0d block %h, expected %h (Tx in 4 cycles earlier)", p, seen, sent));
      if (cycle >= tx_plain_from && cycle < tx_plain_until)
        fail($sformatf("Tx out position %0d carries OAM block %h while no insertion is allowed", p, seen));
      for (int index = 0; index < used_count; index++)
        if (used[index] == path)
          fail($sformatf("Tx out carries two blocks of path %0d in one word (position %0d)", path, p));
      used[used_count] = path;
      used_count++;
      check_tx_block(p, seen, path);
    end
  endtask

  task automatic find_markers();
    for (int p = 0; p < 8; p++) begin
      if (rx_marker_pending && rx_out_block[66*p +: 66] === rx_marker) begin
        rx_latency        = cycle - rx_marker_cycle;
        rx_marker_pending = 0;
      end
      if (tx_marker_pending && tx_out_block[66*p +: 66] === tx_marker) begin
        tx_latency        = cycle - tx_marker_cycle;
        tx_marker_pending = 0;
      end
    end
  endtask

  // Workload events: one per bank every other cycle, the lower half of the
  // banks in even cycles and the upper half in odd cycles
  task automatic workload_rx(inout logic [527:0] block, inout logic [79:0] path);
    int          pos [2];
    int          bank, event_index, kind, group, row;
    logic [9:0]  event_path;
    logic [47:0] value;
    longint      delta;
    pos[0] = int'((cycle >> 1) % 8);
    pos[1] = int'((pos[0] + 1 + (cycle >> 4) % 7) % 8);
    for (int slot = 0; slot < NUM_BANKS / 2; slot++) begin
      bank        = int'(cycle % 2) * (NUM_BANKS / 2) + slot;
      event_index = int'((cycle - traffic_start) >> 1);
      kind        = event_index % 4;
      group       = event_index / 4;
      case (kind)
        0: begin
          row        = 1 + group % 2;
          event_path = bank_path(row, bank);
          value      = stamp48(now_ninths() - 64'd9 * 200);
          block[66*pos[slot] +: 66] = oam_block(4'd2, value);
          if (track) begin
            dmm_t1[event_path].push_back(value);
            dmm_cycle[event_path].push_back(cycle);
            dmm_pos[event_path].push_back(pos[slot]);
            dmm_t2[event_path].push_back(-1);
          end
          offered_dmm++;
        end
        1: begin
          row        = 3 + group % 4;
          event_path = bank_path(row, bank);
          delta      = 600 + 10 * (group % 64);
          value      = stamp48(now_ninths() - 64'd9 * delta);
          value[47:40] = 8'(group);
          block[66*pos[slot] +: 66] = oam_block(4'd3, value);
          if (track) expect_two[event_path].push_back(int'(delta - 150));
        end
        2: begin
          row        = 3 + group % 4;
          event_path = bank_path(row, bank);
          value      = {8'(group), 40'd150};
          block[66*pos[slot] +: 66] = oam_block(4'd4, value);
        end
        default: begin
          row        = 10;
          event_path = bank_path(row, bank);
          delta      = 300 + group % 100;
          value      = stamp48(now_ninths() - 64'd9 * delta);
          block[66*pos[slot] +: 66] = oam_block(4'd1, value);
          if (track) expect_one[event_path].push_back(int'(delta));
        end
      endcase
      path[10*pos[slot] +: 10] = event_path;
      offered_events++;
    end
  endtask

  // Pair i on one path: T4 - T1 = (i * 7919) % 4001 - 1000 ns, T3 - T2 = 0
  function automatic longint count_delay(input longint index);
    return (index * 7919) % 4001 - 1000;
  endfunction

  task automatic count_rx(inout logic [527:0] block, inout logic [79:0] path);
    logic [47:0] stamp;
    if (count_issued >= count_target) return;
    case ((cycle - count_start) % 5)
      0: begin
        stamp       = ns_stamp(base_ns(cycle, 0) - count_delay(count_issued));
        block[65:0] = oam_block(4'd3, {8'(count_issued), stamp[39:0]});
        path[9:0]   = count_path;
      end
      2: begin
        block[131:66] = oam_block(4'd4, {8'(count_issued), 40'd0});
        path[19:10]   = count_path;
        count_issued++;
      end
      default: ;
    endcase
  endtask

  // Pool events: in one cycle of eight, a 1DM, DMM or DMR-1 of a random pool
  // path at a random position. A path gets a new DMM only once the last one
  // is answered, so that every echo names one DMM.
  task automatic random_rx(inout logic [527:0] block, inout logic [79:0] path);
    int          p, kind;
    logic [9:0]  event_path;
    logic [47:0] value;
    if (random_below(8) != 0) return;
    p          = random_below(8);
    kind       = 1 + random_below(3);
    event_path = pool_path(random_below(POOL));
    if (kind == 2 && dmm_t1[event_path].size() > 0) kind = 1;
    value = ns_stamp(base_ns(cycle, p) - 300 - random_below(500));
    if (kind == 3) value[47:40] = 8'(random_below(256));
    block[66*p +: 66] = oam_block(4'(kind), value);
    path[10*p +: 10]  = event_path;
    if (kind == 2 && track) begin
      dmm_t1[event_path].push_back(value);
      dmm_cycle[event_path].push_back(cycle);
      dmm_pos[event_path].push_back(p);
      dmm_t2[event_path].push_back(calibrated ? stamp_ns(cycle, p) : -1);
    end
  endtask

  task automatic sparse_tx(inout logic [527:0] block, inout logic [79:0] path);
    for (int p = 0; p < 8; p++) begin
      path[10*p +: 10]  = pool_path(random_below(POOL));
      block[66*p +: 66] = random_below(2) == 0 ? IDLE_BLOCK : DATA_BLOCK;
    end
    if (sparse_every_word || sparse_idle(cycle)) begin
      path[10*sparse_position +: 10]  = 10'(sparse_path);
      block[66*sparse_position +: 66] = IDLE_BLOCK;
    end
  endtask

  // ==========================================================================
  // Stream driver
  // ==========================================================================
  always @(negedge core_clk) begin
    logic [527:0] block;
    logic [79:0]  path;
    logic [7:0]   valid;
    logic [527:0] tx_block;
    logic [79:0]  tx_path;
    logic [9:0]   tx_one;
    logic [47:0]  stamp;
    int           slot;
    frame_t       frame;

    // Outputs of this cycle
    if (stream_check && cycle >= 12) begin
      check_rx();
      check_tx();
    end
    find_markers();

    // Rx in
    for (int p = 0; p < 8; p++) begin
      block[66*p +: 66] = IDLE_BLOCK;
      path[10*p +: 10]  = 10'(800 + p);
    end
    valid = 8'hFF;
    if (rx_frames.size() > 0) begin
      frame = rx_frames.pop_front();
      block = frame.block;
      path  = frame.path;
      valid = frame.valid;
      if (frame.log_apply) applied_cycles.push_back(cycle);
      for (int p = 0; p < 8; p++) begin
        if (frame.stamp_mode[p] == 0) continue;
        stamp = ns_stamp(base_ns(cycle, p) - frame.stamp_delta[p]);
        if (frame.stamp_mode[p] == 1) block[66*p + 18 +: 48] = stamp;
        else                          block[66*p + 18 +: 40] = stamp[39:0];
        if (frame.dmm_track[p]) begin
          dmm_t1[path[10*p +: 10]].push_back(stamp);
          dmm_cycle[path[10*p +: 10]].push_back(cycle);
          dmm_pos[path[10*p +: 10]].push_back(p);
          dmm_t2[path[10*p +: 10]].push_back(calibrated ? stamp_ns(cycle, p) : -1);
        end
      end
    end else if (traffic_mode == 1) begin
      workload_rx(block, path);
    end else if (traffic_mode == 3) begin
      count_rx(block, path);
    end else if (traffic_mode == 4) begin
      random_rx(block, path);
    end else if (traffic_mode == 2) begin
      stamp = ns_stamp(base_ns(cycle, int'(cycle % 8)) - 500);
      block[66*(cycle % 8) +: 66] = oam_block(4'd3, {8'(cycle), stamp[39:0]});
      path[10*(cycle % 8) +: 10]  = spread_path(int'(100 + (cycle / 4) % 8), int'(cycle % 4));
    end
    if (traffic_mode == 1 && cycle == traffic_start + 101) begin
      for (int p = 0; p < 8; p++)
        if (!is_oam_delay(block[66*p +: 66]) && rx_marker_pending == 0 && rx_latency < 0) begin
          rx_marker         = {64'hA5C3_0000_0000_0000 | 64'(cycle), 2'b01};
          block[66*p +: 66] = rx_marker;
          rx_marker_cycle   = cycle;
          rx_marker_pending = 1;
        end
    end

    // Tx in: idles of the calendar's paths, data for absent paths
    for (int p = 0; p < 8; p++) begin
      tx_one = tx_rotate_bank >= 0 ? bank_path(int'((cycle * 8 + p) % ROWS), tx_rotate_bank) : tx_paths[p];
      tx_block[66*p +: 66] = tx_absent[tx_one] ? DATA_BLOCK : IDLE_BLOCK;
      tx_path[10*p +: 10]  = tx_one;
    end
    if (sparse_path >= 0) sparse_tx(tx_block, tx_path);
    if (traffic_mode == 1 && cycle == traffic_start + 103) begin
      tx_marker        = {64'h5A3C_0000_0000_0000 | 64'(cycle), 2'b01};
      tx_block[65:0]   = tx_marker;
      tx_marker_cycle  = cycle;
      tx_marker_pending = 1;
    end

    slot = int'(cycle % HISTORY);
    rx_hist_block[slot] = block;
    rx_hist_path[slot]  = path;
    rx_hist_valid[slot] = valid;
    tx_hist_block[slot] = tx_block;
    tx_hist_path[slot]  = tx_path;
    tx_hist_valid[slot] = 8'hFF;
    if (!shift_mode) begin
      rx_in_block <= block;
      rx_in_path  <= path;
      rx_in_valid <= valid;
      tx_in_block <= tx_block;
      tx_in_path  <= tx_path;
      tx_in_valid <= 8'hFF;
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================
  task automatic check_result(input logic [63:0] record);
    int     path, delay;
    bit     found;
    path  = int'(record[59:50]);
    delay = int'($signed(record[23:0]));
    result_count++;
    result_log.push_back(record);
    path_records[path].push_back(record);
    if (record[63:60] != 4'd1 && record[63:60] != 4'd2)
      fail($sformatf("result record type %0d, expected 1 or 2 (record %h)", record[63:60], record));
    if (record[49] != (delay < 0)) fail($sformatf("result record %h below-zero bit wrong", record));
    if (!result_strict) return;
    found = 0;
    if (record[63:60] == 4'd1) begin
      while (expect_two[path].size() > 0 && !found) begin
        if (abs_value(longint'(delay - expect_two[path][0])) <= result_tolerance) found = 1;
        void'(expect_two[path].pop_front());
      end
    end else begin
      if (record[47:24] != 24'd0) fail($sformatf("one-way record with variation %h", record[47:24]));
      while (expect_one[path].size() > 0 && !found) begin
        if (abs_value(longint'(delay - expect_one[path][0])) <= result_tolerance) found = 1;
        void'(expect_one[path].pop_front());
      end
    end
    if (!found)
      fail($sformatf("result record %h (type %0d, path %0d, delay %0d) fits no message sent", record,
                     record[63:60], path, delay));
  endtask

  always @(negedge half_clk) begin
    bit ready;
    ready = !result_hold;
    if (half_reset_window && result_valid !== 1'b0) fail("result_valid while half is in reset");
    if (rst_half_n && rst_core_n && cycle > 40) begin
      if (held_valid && result_valid !== 1'b1)
        fail("result_valid fell while result_ready was low");
      if (held_valid && result_data !== held_data)
        fail($sformatf("result_data changed from %h to %h while result_ready was low", held_data, result_data));
      if (result_valid === 1'b1 && ready) check_result(result_data);
      held_valid = result_valid === 1'b1 && !ready;
      held_data  = result_data;
    end else begin
      held_valid = 0;
    end
    result_ready <= ready;
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================
  task automatic ring_send(input logic [63:0] word);
    @(negedge ring_clk);
    ring_in_data  <= word;
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
  endtask

  task automatic ring_wait(output logic [63:0] response, input int limit);
    for (int count = 0; count < limit; count++) begin
      if (ring_out_valid === 1'b1) begin
        response = ring_out_data;
        return;
      end
      @(negedge ring_clk);
    end
    fail($sformatf("no ring response within %0d ring cycles", limit));
  endtask

  task automatic ring_access(input logic [3:0] op, input logic [19:0] address, input logic [31:0] data,
                             output logic [63:0] response);
    ring_send({8'd0, op, address, data});
    ring_wait(response, 400);
    if (response[63:56] != 8'd0 || response[51:32] != address)
      fail($sformatf("response %h to a request for %h carries another hop count or address", response, address));
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data);
    logic [63:0] response;
    ring_access(OP_READ, address, 32'h0, response);
    if (response[55:52] != OP_READ_RESP)
      fail($sformatf("read of %h answered with op %0d, expected 8", address, response[55:52]));
    data = response[31:0];
  endtask

  task automatic reg_write(input logic [19:0] address, input logic [31:0] data);
    logic [63:0] response;
    ring_access(OP_WRITE, address, data, response);
    if (response[55:52] != OP_WRITE_RESP)
      fail($sformatf("write of %h answered with op %0d, expected 9", address, response[55:52]));
    if (response[31:0] != 32'h0)
      fail($sformatf("write response for %h carries data %h, expected 0", address, response[31:0]));
  endtask

  task automatic expect_reg(input logic [19:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_stats(input logic [9:0] path, input logic [31:0] expected [6], input string what);
    logic [31:0] data;
    for (int field = 0; field < 6; field++) begin
      reg_read(ADDR_STATS + 20'(path) * 8 + 20'(field), data);
      if (data !== expected[field])
        fail($sformatf("%s: PATH_STATS path %0d field %0d reads %h, expected %h", what, path, field, data,
                       expected[field]));
    end
  endtask

  // ==========================================================================
  // Reset and start
  // ==========================================================================
  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ready();
    logic [63:0] response;
    for (int attempt = 0; attempt < 300; attempt++) begin
      ring_access(OP_READ, ADDR_STATUS, 32'h0, response);
      if (response[55:52] == OP_READ_RESP && response[7:4] != 4'(NUM_BANKS))
        fail($sformatf("STATUS %h gives %0d banks, the bench runs with %0d", response[31:0], response[7:4],
                       NUM_BANKS));
      if (response[55:52] == OP_READ_RESP && response[1:0] == 2'b10) return;
      if (response[55:52] != OP_READ_RESP && response[55:52] != OP_ERROR)
        fail($sformatf("STATUS read answered with op %0d", response[55:52]));
    end
    fail("sweep done and time lock not reached");
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_half_n = 0;
    rst_tod_n  = 0;
    rst_ring_n = 0;
    #100;
    @(negedge core_clk) rst_core_n = 1;
    @(negedge half_clk) rst_half_n = 1;
    @(negedge tod_clk)  rst_tod_n  = 1;
    @(negedge ring_clk) rst_ring_n = 1;

    // A ring word sampled before the second ring edge meets the node in reset
    repeat (2) @(negedge ring_clk);
    wait_ready();
  endtask

  // Core reset, with the bench's view of the block's state restarted
  task automatic pulse_core_reset(input int core_cycles);
    @(negedge core_clk) rst_core_n = 0;
    wait_core(core_cycles);
    @(negedge core_clk) rst_core_n = 1;
    for (int path = 0; path < 1024; path++) begin
      reply_tag[path] = 0;
      dmr1_open[path] = 0;
    end
  endtask

  // ==========================================================================
  // Rx frames
  // ==========================================================================
  function automatic frame_t idle_frame();
    frame_t frame;
    for (int p = 0; p < 8; p++) begin
      frame.block[66*p +: 66] = IDLE_BLOCK;
      frame.path[10*p +: 10]  = 10'(800 + p);
      frame.stamp_mode[p]     = 0;
      frame.stamp_delta[p]    = 0;
      frame.dmm_track[p]      = 0;
    end
    frame.valid     = 8'hFF;
    frame.log_apply = 0;
    return frame;
  endfunction

  // 1DM and DMM carry their T1 delta ns before the block's own stamp; DMR-1
  // echoes a T1 delta ns before it, so that T4 - T1 = delta.
  task automatic put_message(inout frame_t frame, input int p, input logic [9:0] path, input logic [3:0] kind,
                             input logic [7:0] tag, input longint delta, input logic [39:0] raw);
    frame.path[10*p +: 10] = path;
    case (kind)
      4'd1, 4'd2: begin
        frame.block[66*p +: 66] = oam_block(kind, 48'h0);
        frame.stamp_mode[p]     = 1;
        frame.stamp_delta[p]    = delta;
        frame.dmm_track[p]      = kind == 4'd2;
      end
      4'd3: begin
        frame.block[66*p +: 66] = oam_block(kind, {tag, 40'h0});
        frame.stamp_mode[p]     = 2;
        frame.stamp_delta[p]    = delta;
      end
      default: frame.block[66*p +: 66] = oam_block(kind, {tag, raw});
    endcase
  endtask

  task automatic send_one(input logic [9:0] path, input int p, input logic [3:0] kind, input logic [7:0] tag,
                          input longint delta, input logic [39:0] raw);
    frame_t frame;
    frame = idle_frame();
    put_message(frame, p, path, kind, tag, delta, raw);
    rx_frames.push_back(frame);
  endtask

  task automatic drain_frames();
    while (rx_frames.size() > 0) @(negedge core_clk);
    wait_core(2);
  endtask

  // Pair of DMR-1 and DMR-2 on one path, two cycles apart
  task automatic send_pair(input logic [9:0] path, input logic [7:0] tag, input longint t4_minus_t1,
                           input longint t3_minus_t2);
    frame_t frame;
    frame = idle_frame();
    put_message(frame, 0, path, 4'd3, tag, t4_minus_t1, 40'h0);
    rx_frames.push_back(frame);
    rx_frames.push_back(idle_frame());
    frame = idle_frame();
    put_message(frame, 3, path, 4'd4, tag, 0, 40'(t3_minus_t2));
    rx_frames.push_back(frame);
    rx_frames.push_back(idle_frame());
    expect_two[path].push_back(int'(t4_minus_t1 - t3_minus_t2));
  endtask

  task automatic wait_records(input logic [9:0] path, input int count, input int limit);
    logic [31:0] event_drops, result_drops;
    for (int waited = 0; waited < limit; waited++) begin
      if (path_records[path].size() >= count) return;
      @(negedge core_clk);
    end
    reg_read(ADDR_EVENT_DROPS + 20'(bank_of(path)), event_drops);
    reg_read(ADDR_RESULT_DROPS, result_drops);
    fail($sformatf("%0d result records for path %0d after %0d cycles, expected %0d (EVENT_DROPS %0d, RESULT_DROPS %0d)",
                   path_records[path].size(), path, limit, count, event_drops, result_drops));
  endtask

  // ==========================================================================
  // Core time against the bench's time
  // ==========================================================================
  // Nine 1DMs at position 0 in consecutive cycles, spread over four paths
  // and every bank, carry the time of day that the bench drives. Their
  // delays are the block's rounded stamps less that time, and only one
  // offset in ninths gives all nine.
  task automatic calibrate();
    frame_t      frame;
    longint      at [9];
    longint      delay [9];
    longint      found_offset, fits, ninths, hint;
    logic [63:0] record;
    bit          good, strict_before;
    strict_before = result_strict;
    result_strict = 0;
    calibrated    = 0;
    hint          = tod_offset_ninths / 9;
    for (int index = 0; index < 4; index++) path_records[spread_path(250, index)].delete();
    applied_cycles.delete();
    for (int index = 0; index < 9; index++) begin
      frame = idle_frame();
      put_message(frame, 0, spread_path(250, index % 4), 4'd1, 8'd0, -hint, 40'h0);
      frame.log_apply = 1;
      rx_frames.push_back(frame);
    end
    drain_frames();
    for (int index = 0; index < 4; index++) wait_records(spread_path(250, index), index == 0 ? 3 : 2, 400);
    for (int index = 0; index < 9; index++) begin
      record       = path_records[spread_path(250, index % 4)][index / 4];
      at[index]    = applied_cycles[index];
      delay[index] = longint'($signed(record[23:0]));
      if (record[63:60] != 4'd2) fail($sformatf("record %h for a 1DM is not a one-way record", record));
    end
    fits = 0;
    for (longint offset = 9 * (delay[0] + hint) - 100; offset <= 9 * (delay[0] + hint) + 100; offset++) begin
      good = 1;
      for (int index = 0; index < 9; index++) begin
        ninths = BASE_NINTHS + 64'd8 * at[index];
        if ((ninths + offset + 4) / 9 - ninths / 9 - hint != delay[index]) good = 0;
      end
      if (good) begin
        fits++;
        found_offset = offset;
      end
    end
    if (fits != 1)
      fail($sformatf("Rx stamps of nine 1DMs (delays %0d %0d %0d %0d %0d %0d %0d %0d %0d) fit %0d offsets from time, expected one",
                     delay[0], delay[1], delay[2], delay[3], delay[4], delay[5], delay[6], delay[7], delay[8], fits));
    core_offset   = found_offset;
    calibrated    = 1;
    result_strict = strict_before;
    for (int index = 0; index < 4; index++) path_records[spread_path(250, index)].delete();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    logic [31:0] drops;
    longint      total_drops, accepted, cycles;
    for (int p = 0; p < 8; p++) tx_paths[p] = bank_path(1 + (p / NUM_BANKS) % 2, p % NUM_BANKS);
    track         = 1;
    result_strict = 1;
    @(negedge core_clk);
    traffic_start = cycle + 1;
    traffic_mode  = 1;
    wait_core(3000);
    traffic_mode  = 0;
    cycles        = cycle - traffic_start + 1;
    wait_core(400);
    total_drops = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      reg_read(ADDR_EVENT_DROPS + 20'(bank), drops);
      total_drops += drops;
    end
    if (rx_latency < 0) fail("Rx marker never left Rx out");
    if (tx_latency < 0) fail("Tx marker never left Tx out");
    if (total_drops == 0) begin
      if (tx_dmr1_count != offered_dmm || tx_dmr2_count != offered_dmm)
        fail($sformatf("%0d DMM received, but %0d DMR-1 and %0d DMR-2 sent", offered_dmm, tx_dmr1_count,
                       tx_dmr2_count));
    end
    if (result_count == 0) fail("no result record in the workload");
    accepted = offered_events - total_drops;
    $display("workload: %0d events offered in %0d cycles, %0d dropped, %0d records read, %0d DMR-1 and %0d DMR-2 sent",
             offered_events, cycles, total_drops, result_count, tx_dmr1_count, tx_dmr2_count);
    $display("FIGURE updates_per_cycle %0.3f", real'(accepted) / real'(cycles));
    $display("FIGURE banks %0d", NUM_BANKS);
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    $display("FIGURE cycles %0d", cycles);
  endtask

  task automatic run_ring();
    logic [63:0] response, word;
    logic [31:0] data;
    logic [9:0]  paths [4] = '{10'd0, 10'd5, 10'd514, 10'd1023};
    logic [21:0] values [4] = '{22'h000002, 22'h3FFFFE, 22'h15555A, 22'h2AAAA6};

    expect_reg(ADDR_ID, 32'h534B4F41, "ID");
    expect_reg(ADDR_STATUS, status_word(2'b10), "STATUS after start");

    // Configuration round trip, enable left off
    for (int index = 0; index < 4; index++) reg_write(ADDR_CONFIG + 20'(paths[index]), 32'(values[index]));
    for (int index = 0; index < 4; index++)
      expect_reg(ADDR_CONFIG + 20'(paths[index]), 32'(values[index]), "PATH_CONFIG");
    reg_write(ADDR_CONFIG + 20'd5, 32'h0000_1234 & 32'h3FFFFE);
    expect_reg(ADDR_CONFIG + 20'd5, 32'h0000_1234 & 32'h3FFFFE, "PATH_CONFIG rewritten");

    // Unknown addresses
    for (int index = 0; index < 5; index++) begin
      logic [19:0] address;
      case (index)
        0: address = 20'h00003;
        1: address = 20'h0001C;
        2: address = 20'h00FFF;
        3: address = 20'h02006;
        default: address = 20'hFFFFF;
      endcase
      ring_access(OP_READ, address, 32'h0, response);
      if (response[55:52] != OP_ERROR)
        fail($sformatf("read of unknown address %h answered with op %0d, expected 10", address, response[55:52]));
    end
    ring_access(OP_WRITE, 20'h00004, 32'h1, response);
    if (response[55:52] != OP_ERROR)
      fail($sformatf("write of unknown address 4 answered with op %0d, expected 10", response[55:52]));

    // Operations other than read and write, for this node
    for (int op = 0; op < 8; op++) begin
      if (op == 1 || op == 2) continue;
      ring_send({8'd0, 4'(op), ADDR_ID, 32'h0});
      ring_wait(response, 400);
      if (response !== {8'd0, OP_ERROR, ADDR_ID, 32'h0})
        fail($sformatf("request with operation %0d for this node answered %h, expected an error response", op,
                       response));
      @(negedge ring_clk);
    end

    // Request for a later node
    word = {8'd2, OP_READ, 20'h00001, 32'hCAFE_0001};
    @(negedge ring_clk);
    ring_in_data  <= word;
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== {8'd1, word[55:0]})
      fail($sformatf("request with hop 2: ring out %b %h one ring cycle later, expected %h", ring_out_valid,
                     ring_out_data, {8'd1, word[55:0]}));
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) fail("forwarded request repeated on ring out");

    // Responses pass unchanged
    for (int index = 0; index < 2; index++) begin
      word = index == 0 ? {8'd0, OP_READ_RESP, 20'h00010, 32'h1234_5678} : {8'd7, OP_ERROR, 20'h12345, 32'h0};
      ring_send(word);
      ring_wait(response, 8);
      if (response !== word) fail($sformatf("response %h left ring out as %h", word, response));
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) fail("passed response repeated on ring out");
    end

    // Node still answers
    expect_reg(ADDR_ID, 32'h534B4F41, "ID after pass-through");
    reg_write(ADDR_CLEAR, 32'h1);
    expect_reg(ADDR_CLEAR, 32'h0, "COUNTER_CLEAR");

    // Read-only register and statistics rows
    reg_write(ADDR_ID, 32'h1234_5678);
    expect_reg(ADDR_ID, 32'h534B4F41, "ID after a write");
    expect_stats(10'd600, STATS_RESET, "PATH_STATS after the sweep");
    reg_write(ADDR_STATS + 20'd600 * 8 + 20'd3, 32'h0);
    expect_stats(10'd600, STATS_RESET, "PATH_STATS after a clear");

    // A second request while the node is busy is dropped and counted
    word = {8'd0, OP_READ, 20'(ADDR_STATS + 20'd601 * 8 + 20'd5), 32'h0};
    @(negedge ring_clk);
    ring_in_data  <= word;
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_data  <= {8'd0, OP_WRITE, ADDR_CONFIG + 20'd601, 32'h3};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    ring_wait(response, 400);
    if (response !== {8'd0, OP_READ_RESP, 20'(ADDR_STATS + 20'd601 * 8 + 20'd5), 32'h0})
      fail($sformatf("response %h to the first of two overlapping requests", response));
    for (int count = 0; count < 100; count++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) fail($sformatf("response %h to a request dropped as an overlap", ring_out_data));
    end
    expect_reg(ADDR_OVERLAPS, 32'd1, "RING_OVERLAPS after two overlapping requests");
    expect_reg(ADDR_CONFIG + 20'd601, 32'h0, "PATH_CONFIG after a write dropped as an overlap");
    reg_write(ADDR_CLEAR, 32'h1);
    expect_reg(ADDR_OVERLAPS, 32'd0, "RING_OVERLAPS after COUNTER_CLEAR");
  endtask

  task automatic run_queue();
    frame_t      frame;
    logic [31:0] drops, received, count, minimum, maximum, other, total;
    longint      offered;
    logic [9:0]  path;
    logic [9:0]  gapped [12][8];
    logic [7:0]  tag;
    int          layouts [12][8] = '{'{1, 0, 0, 1, 1, 1, 1, 1}, '{1, 0, 0, 0, 1, 1, 1, 1},
                                     '{1, 1, 1, 0, 1, 0, 0, 0}, '{0, 1, 0, 0, 1, 1, 1, 1},
                                     '{1, 1, 0, 0, 1, 0, 0, 1}, '{0, 1, 0, 1, 0, 1, 1, 0},
                                     '{0, 1, 2, 3, 0, 1, 2, 3}, '{0, 0, 1, 1, 2, 2, 3, 3},
                                     '{1, 1, 1, 0, 0, 0, 0, 0}, '{1, 1, 1, 0, 0, 0, 0, 0},
                                     '{1, 0, 0, 0, 1, 0, 0, 0}, '{1, 0, 0, 0, 1, 0, 0, 0}};
    reg_write(ADDR_CLEAR, 32'h1);

    // One position of one bank in 20 consecutive cycles fills 10 entries
    for (int burst = 0; burst < 20; burst++) begin
      frame = idle_frame();
      put_message(frame, 3, bank_path(30 + burst, 0), 4'd3, 8'(burst), 500, 40'h0);
      rx_frames.push_back(frame);
    end
    drain_frames();
    wait_core(100);
    expect_reg(ADDR_EVENT_DROPS, 32'd0, "EVENT_DROPS bank 0 after 20 events at one position in 20 cycles");
    expect_reg(ADDR_RECEIVED, 32'd20, "OAM_RECEIVED after 20 events at one position in 20 cycles");
    reg_write(ADDR_CLEAR, 32'h1);

    // Eight DMR-1 blocks for bank 0 in each of twelve cycles
    offered = 0;
    for (int burst = 0; burst < 12; burst++) begin
      frame = idle_frame();
      for (int p = 0; p < 8; p++) put_message(frame, p, bank_path(40 + p, 0), 4'd3, 8'(burst), 500, 40'h0);
      rx_frames.push_back(frame);
      offered += 8;
    end
    drain_frames();
    wait_core(200);
    reg_read(ADDR_EVENT_DROPS, drops);
    reg_read(ADDR_RECEIVED, received);
    if (drops == 0 || drops > offered) fail($sformatf("EVENT_DROPS bank 0 is %0d after %0d offered", drops, offered));
    if (drops + received != offered)
      fail($sformatf("EVENT_DROPS %0d plus OAM_RECEIVED %0d differ from %0d offered", drops, received, offered));
    for (int bank = 1; bank < 4; bank++) begin
      reg_read(ADDR_EVENT_DROPS + 20'(bank), other);
      if (other != 0 && bank < NUM_BANKS)
        fail($sformatf("EVENT_DROPS bank %0d is %0d, no event offered", bank, other));
      if (other != 0 && bank >= NUM_BANKS)
        fail($sformatf("EVENT_DROPS bank %0d is %0d, but only %0d banks exist", bank, other, NUM_BANKS));
    end
    $display("queue: %0d offered, %0d dropped, %0d received", offered, drops, received);

    // Three full words for each bank in turn: an overflowing word keeps its
    // lowest positions, seen from which DMR-1s later pair with their DMR-2
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      reg_write(ADDR_CLEAR, 32'h1);
      total = 0;
      for (int word = 0; word < 3; word++) begin
        frame = idle_frame();
        for (int p = 0; p < 8; p++)
          put_message(frame, p, bank_path(140 + 8 * word + p, bank), 4'd3, 8'd9, 800, 40'h0);
        rx_frames.push_back(frame);
      end
      drain_frames();
      wait_core(100);
      reg_read(ADDR_EVENT_DROPS + 20'(bank), drops);
      for (int word = 0; word < 3; word++)
        for (int p = 0; p < 8; p++) begin
          send_one(bank_path(140 + 8 * word + p, bank), p, 4'd4, 8'd9, 0, 40'd300);
          repeat (3) rx_frames.push_back(idle_frame());
        end
      drain_frames();
      wait_core(200);
      expect_reg(ADDR_TAG_MISMATCH, drops, "TAG_MISMATCHES for DMR-2s whose DMR-1 was dropped");
      for (int word = 0; word < 3; word++) begin
        count = 0;
        for (int p = 0; p < 8; p++) begin
          path = bank_path(140 + 8 * word + p, bank);
          if (path_records[path].size() > 1)
            fail($sformatf("%0d records for one pair on path %0d", path_records[path].size(), path));
          if (path_records[path].size() == 1) begin
            if (32'(p) != count)
              fail($sformatf("bank %0d word %0d kept position %0d but dropped a lower one", bank, word, p));
            count++;
          end
        end
        total += count;
      end
      if (total + drops != 24)
        fail($sformatf("bank %0d: %0d pairs completed and %0d events dropped of three full words", bank, total,
                       drops));
      $display("queue: bank %0d, three full words, %0d events kept, %0d dropped", bank, total, drops);
    end

    // Back-to-back pairs on one path, in a bank that dropped events above
    reg_write(ADDR_CLEAR, 32'h1);
    result_count  = 0;
    result_strict = 1;
    for (int pair = 0; pair < 10; pair++) send_pair(spread_path(50, 2), 8'(pair + 1), 900 + 37 * pair, 100 + pair);
    drain_frames();
    wait_core(200);
    reg_read(ADDR_STATS + 20'(spread_path(50, 2)) * 8 + 5, count);
    reg_read(ADDR_STATS + 20'(spread_path(50, 2)) * 8 + 0, minimum);
    reg_read(ADDR_STATS + 20'(spread_path(50, 2)) * 8 + 1, maximum);
    if (count != 10) fail($sformatf("PATH_STATS count %0d after 10 pairs", count));
    if ($signed(minimum) > $signed(maximum)) fail($sformatf("PATH_STATS minimum %0d above maximum %0d", minimum, maximum));
    if (abs_value(longint'($signed(minimum)) - 800) > 4 || abs_value(longint'($signed(maximum)) - (900 + 37 * 9 - 109)) > 4)
      fail($sformatf("PATH_STATS minimum %0d, maximum %0d, expected about 800 and %0d", $signed(minimum),
                     $signed(maximum), 900 + 37 * 9 - 109));
    if (result_count != 10) fail($sformatf("%0d result records for 10 pairs", result_count));
    reg_read(ADDR_EVENT_DROPS + 20'(bank_of(spread_path(50, 2))), drops);
    if (drops != 0)
      fail($sformatf("EVENT_DROPS bank %0d is %0d for pairs at the bank rate", bank_of(spread_path(50, 2)), drops));

    // Words shared by banks at interleaved positions, so that every bank's
    // events close gaps on their way into the queue. Word w gives position
    // p to bank (layouts[w][p] + w) mod NUM_BANKS, which spreads the
    // two-bank layouts over all four banks when four exist. The last four
    // words give each of two banks, in turn, events at positions 3 to 7 and
    // at 1, 2, 3, 5, 6 and 7: between them, every step of the network that
    // can move an event onto the place of a later one does so. Each word is
    // dequeued before the next one arrives.
    reg_write(ADDR_CLEAR, 32'h1);
    for (int word = 0; word < 12; word++) begin
      frame = idle_frame();
      for (int p = 0; p < 8; p++) begin
        // The tag holds the position and its complement, so an entry that
        // merged two events of a word never carries a tag a DMR-2 accepts.
        tag             = {2'b01, 3'(p), ~3'(p)};
        gapped[word][p] = bank_path(word < 8 ? 180 + 8 * word + p : 60 + 8 * (word - 8) + p,
                                    (layouts[word][p] + word) % NUM_BANKS);
        put_message(frame, p, gapped[word][p], 4'd3, tag, 600 + 16 * (8 * word + p), 40'h0);
      end
      rx_frames.push_back(frame);
      repeat (15) rx_frames.push_back(idle_frame());
    end
    drain_frames();

    // DMR-2s one at a time, each pair with its own delay
    result_strict = 1;
    for (int word = 0; word < 12; word++)
      for (int p = 0; p < 8; p++) begin
        tag = {2'b01, 3'(p), ~3'(p)};
        send_one(gapped[word][p], p, 4'd4, tag, 0, 40'd100);
        expect_two[gapped[word][p]].push_back(500 + 16 * (8 * word + p));
        repeat (3) rx_frames.push_back(idle_frame());
      end
    drain_frames();
    wait_core(200);

    // Checks of the gapped words
    for (int bank = 0; bank < NUM_BANKS; bank++)
      expect_reg(ADDR_EVENT_DROPS + 20'(bank), 32'd0, "EVENT_DROPS after words with gapped banks");
    for (int word = 0; word < 12; word++)
      for (int p = 0; p < 8; p++) begin
        path = gapped[word][p];
        if (path_records[path].size() != 1)
          fail($sformatf("%0d records for the pair on path %0d, word %0d position %0d", path_records[path].size(),
                         path, word, p));
      end
    expect_reg(ADDR_TAG_MISMATCH, 32'd0, "TAG_MISMATCHES after words with gapped banks");
    $display("queue: 12 words with gapped banks, 96 pairs completed");
  endtask

  task automatic run_results();
    frame_t      frame;
    logic [63:0] record;
    logic [31:0] stats [6];
    longint      expected;
    longint      far_delta  [4] = '{64'sd9000000, -64'sd9000000, 64'sd2500000000, -64'sd2500000000};
    longint      held_delta [4] = '{64'sd600000000, -64'sd600000000, 64'sd2500000000, -64'sd2500000000};
    logic [23:0] variation [3] = '{24'h000000, 24'h7FFFFF, 24'h800001};
    result_strict = 1;
    result_hold   = 1;
    for (int pair = 0; pair < 6; pair++) send_pair(bank_path(60 + pair, 1), 8'(pair + 7), 2000 + 100 * pair, 50);
    drain_frames();
    wait_core(300);
    if (result_count != 0) fail("record taken while result_ready was low");
    result_hold = 0;
    wait_core(100);
    if (result_count != 6) fail($sformatf("%0d records after release, expected 6", result_count));
    for (int index = 0; index < 6; index++) begin
      if (result_log[index][63:60] != 4'd1 || result_log[index][59:50] != bank_path(60 + index, 1))
        fail($sformatf("record %0d is %h, expected type 1 for path %0d", index, result_log[index],
                       bank_path(60 + index, 1)));
    end

    // FIFO full: 16 records on the port side and two in the bank's queue
    // are held, later ones are dropped and counted
    reg_write(ADDR_CLEAR, 32'h1);
    result_count = 0;
    result_log.delete();
    result_hold  = 1;
    for (int pair = 0; pair < 30; pair++) begin
      send_pair(spread_path(100 + pair, 2), 8'(pair + 1), 3000 + pair, 70);
      if (pair >= 18) expect_two[spread_path(100 + pair, 2)].delete();
    end
    drain_frames();
    wait_core(200);
    expect_reg(ADDR_RESULT_DROPS, 32'd12, "RESULT_DROPS with 30 records and result_ready low");
    result_hold = 0;
    wait_core(200);
    if (result_count != 18) fail($sformatf("%0d records read after the release, expected 18 held", result_count));
    for (int index = 0; index < 18; index++)
      if (result_log[index][59:50] != spread_path(100 + index, 2))
        fail($sformatf("record %0d after the release is for path %0d, expected %0d in order of operations", index,
                       result_log[index][59:50], spread_path(100 + index, 2)));
    expect_reg(ADDR_STATS + 20'(spread_path(129, 2)) * 8 + 5, 32'd1, "PATH_STATS count for a dropped record");

    // Negative delays and tag mismatches on four paths over every bank at once
    reg_write(ADDR_CLEAR, 32'h1);
    result_strict = 0;
    frame = idle_frame();
    for (int index = 0; index < 4; index++)
      put_message(frame, index, spread_path(170, index), 4'd3, 8'd3, 400, 40'h0);
    rx_frames.push_back(frame);
    repeat (3) rx_frames.push_back(idle_frame());
    frame = idle_frame();
    for (int index = 0; index < 4; index++)
      put_message(frame, index, spread_path(170, index), 4'd4, 8'd3, 0, 40'd900);
    rx_frames.push_back(frame);
    repeat (3) rx_frames.push_back(idle_frame());
    frame = idle_frame();
    for (int index = 0; index < 4; index++)
      put_message(frame, 4 + index, spread_path(171, index), 4'd4, 8'd1, 0, 40'd10);
    rx_frames.push_back(frame);
    drain_frames();
    wait_core(200);
    expect_reg(ADDR_NEG_DELAYS, 32'd4, "NEG_DELAYS after negative delays on four paths at once");
    expect_reg(ADDR_TAG_MISMATCH, 32'd4, "TAG_MISMATCHES after mismatches on four paths at once");
    for (int index = 0; index < 4; index++)
      if (path_records[spread_path(170, index)].size() != 1 || path_records[spread_path(170, index)][0][49] != 1'b1)
        fail($sformatf("no record below zero for path %0d", spread_path(170, index)));

    // Differences beyond their width saturate: T2 - T1 of a 1DM and T4 - T1
    // of a DMR-1, with seconds at most one apart and further apart. Each
    // pair's T3 - T2 brings a held T4 - T1 back to a delay of 1000 ns.
    reg_write(ADDR_CLEAR, 32'h1);
    for (int index = 0; index < 4; index++) begin
      send_one(spread_path(190, index), index, 4'd1, 8'd0, far_delta[index], 40'h0);
      send_pair(spread_path(191, index), 8'd4, held_delta[index],
                held_delta[index] < 0 ? 64'sd1000 - 64'sd536870911 : 64'sd536870911 - 64'sd1000);
    end
    drain_frames();
    for (int index = 0; index < 4; index++) begin
      wait_records(spread_path(190, index), 1, 400);
      record   = path_records[spread_path(190, index)][0];
      expected = far_delta[index] < 0 ? -8388607 : 8388607;
      if (record[63:60] != 4'd2 || longint'($signed(record[23:0])) != expected || record[48] != 1'b1)
        fail($sformatf("1DM with T2 - T1 of %0d ns: record %h, expected one-way delay %0d, saturated",
                       far_delta[index], record, expected));
      wait_records(spread_path(191, index), 1, 400);
      record   = path_records[spread_path(191, index)][0];
      expected = held_delta[index] < 0 ? -1000 : 1000;
      if (record[63:60] != 4'd1 || longint'($signed(record[23:0])) != expected || record[48] != 1'b0)
        fail($sformatf("pair with T4 - T1 of %0d ns: record %h, expected delay %0d from T4 - T1 held at the limit",
                       held_delta[index], record, expected));
    end

    // Variation beyond 24 bits saturates both ways
    for (int pair = 0; pair < 3; pair++)
      send_pair(spread_path(192, 1), 8'(pair + 1), 64'sd600000000,
                pair == 1 ? 64'sd536870911 - 64'sd8000000 : 64'sd536870911 + 64'sd8000000);
    drain_frames();
    wait_records(spread_path(192, 1), 3, 400);
    for (int pair = 0; pair < 3; pair++) begin
      record   = path_records[spread_path(192, 1)][pair];
      expected = pair == 1 ? 8000000 : -8000000;
      if (longint'($signed(record[23:0])) != expected || record[47:24] != variation[pair])
        fail($sformatf("pair %0d of delays -8 ms, 8 ms, -8 ms: record %h, expected delay %0d and variation %h",
                       pair, record, expected, variation[pair]));
    end
    stats = '{32'(-8000000), 32'd8000000, 32'(-8000000), 32'(-8000000), 32'hFFFF_FFFF, 32'd3};
    expect_stats(spread_path(192, 1), stats, "statistics after delays of -8 ms, 8 ms and -8 ms");
    expect_reg(ADDR_NEG_DELAYS, 32'd6, "NEG_DELAYS after the saturation cases");
    expect_reg(ADDR_TAG_MISMATCH, 32'd0, "TAG_MISMATCHES after the saturation cases");
  endtask

  task automatic run_reset_core();
    logic [63:0] response;
    logic [31:0] data;
    frame_t      frame;

    // Traffic before the reset, with one tag mismatch counted
    reg_write(ADDR_CONFIG + 20'd77, 32'h0000_0042);
    frame = idle_frame();
    put_message(frame, 2, spread_path(70, 3), 4'd4, 8'd9, 0, 40'd10);
    rx_frames.push_back(frame);
    drain_frames();
    wait_core(50);
    expect_reg(ADDR_TAG_MISMATCH, 32'd1, "TAG_MISMATCHES before the core reset");

    // Records waiting on the result port when the reset comes
    result_hold = 1;
    for (int pair = 0; pair < 3; pair++) send_pair(bank_path(80 + pair, 0), 8'(pair + 1), 2200, 100);
    drain_frames();
    wait_core(60);
    if (result_valid !== 1'b1) fail("no record waiting on the result port before the core reset");
    for (int pair = 0; pair < 3; pair++) expect_two[bank_path(80 + pair, 0)].delete();
    for (int burst = 0; burst < 400; burst++) begin
      frame = idle_frame();
      put_message(frame, burst % 8, spread_path(71, burst % 4), 4'd3, 8'(burst), 500, 40'h0);
      rx_frames.push_back(frame);
    end
    wait_core(40);

    // Core reset in mid traffic, asserted where half_clk next rises at the
    // second core edge. Core enters reset at the third edge, so the waiting
    // record must be gone from the half_clk edge at the fourth.
    do @(negedge core_clk); while (half_clk !== 1'b1);
    rst_core_n     = 0;
    tx_plain_from  = 0;
    tx_plain_until = cycle + 1000000;
    wait_core(4);
    if (result_valid !== 1'b0) fail("result_valid at the first half_clk edge after core entered reset");
    wait_core(16);
    ring_access(OP_READ, ADDR_ID, 32'h0, response);
    if (response[55:52] != OP_ERROR)
      fail($sformatf("read while core is in reset answered with op %0d, expected 10", response[55:52]));
    ring_access(OP_WRITE, ADDR_CONFIG + 20'd77, 32'h1, response);
    if (response[55:52] != OP_ERROR)
      fail($sformatf("write while core is in reset answered with op %0d, expected 10", response[55:52]));
    if (result_valid !== 1'b0) fail("result_valid while core is in reset");
    wait_core(10);
    @(negedge core_clk) rst_core_n = 1;
    tx_plain_until = cycle + 256 + 3;
    for (int path = 0; path < 1024; path++) begin
      reply_tag[path] = 0;
      dmr1_open[path] = 0;
    end

    result_hold = 0;

    // Access in the first cycle after the reset
    @(negedge ring_clk);
    ring_access(OP_READ, ADDR_STATUS, 32'h0, response);
    if (response[55:52] == OP_READ_RESP && response[0] !== 1'b1)
      fail($sformatf("STATUS %h right after the core reset, expected sweep busy", response[31:0]));
    if (response[55:52] != OP_READ_RESP && response[55:52] != OP_ERROR)
      fail($sformatf("first access after the core reset answered with op %0d", response[55:52]));
    wait_ready();
    drain_frames();
    wait_core(50);

    // Core state restarted
    expect_reg(ADDR_TAG_MISMATCH, 32'd0, "TAG_MISMATCHES after the core reset");
    expect_reg(ADDR_CONFIG + 20'd77, 32'd0, "PATH_CONFIG after the core reset");
    reg_read(ADDR_EVENT_DROPS + 20'd3, data);

    // Normal operation
    result_strict = 1;
    send_pair(bank_path(72, 1), 8'd3, 1500, 200);
    drain_frames();
    wait_core(100);
    expect_reg(ADDR_STATS + 20'(bank_path(72, 1)) * 8 + 5, 32'd1, "PATH_STATS count after the core reset");
    if (result_count != 1) fail($sformatf("%0d records after the core reset, expected 1", result_count));
    for (int pair = 0; pair < 3; pair++)
      if (path_records[bank_path(80 + pair, 0)].size() != 0)
        fail($sformatf("record of path %0d, waiting when the core reset came, read after it", bank_path(80 + pair, 0)));

    // Core reset while a write waits in core for the sweep: one error
    // response, and the sweep leaves the row at its reset value
    pulse_core_reset(24);
    repeat (4) @(negedge ring_clk);
    ring_send({8'd0, OP_WRITE, ADDR_CONFIG + 20'd78, 32'h0000_0046});
    repeat (6) @(negedge ring_clk);
    @(negedge core_clk) rst_core_n = 0;
    ring_wait(response, 400);
    if (response !== {8'd0, OP_ERROR, ADDR_CONFIG + 20'd78, 32'h0})
      fail($sformatf("write met by a core reset while it waited for the sweep answered %h, expected an error response",
                     response));
    wait_core(20);
    @(negedge core_clk) rst_core_n = 1;
    for (int path = 0; path < 1024; path++) begin
      reply_tag[path] = 0;
      dmr1_open[path] = 0;
    end
    @(negedge ring_clk);
    for (int count = 0; count < 100; count++) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("second response %h to a write met by a core reset", ring_out_data));
      @(negedge ring_clk);
    end
    wait_ready();
    expect_reg(ADDR_CONFIG + 20'd78, 32'h0, "PATH_CONFIG after a write met by a core reset");
  endtask

  task automatic run_reset_ring();
    logic [63:0] response;
    logic [31:0] received_before, received_after;
    frame_t      frame;
    reg_write(ADDR_CONFIG + 20'd300, 32'h0001_2340);
    for (int burst = 0; burst < 300; burst++) begin
      frame = idle_frame();
      put_message(frame, burst % 8, spread_path(90, burst % 4), 4'd3, 8'(burst), 500, 40'h0);
      rx_frames.push_back(frame);
    end
    wait_core(20);
    reg_read(ADDR_RECEIVED, received_before);
    if (received_before == 0) fail("OAM_RECEIVED is 0 with traffic running");

    // Reset during a read, whose response must be discarded
    ring_send({8'd0, OP_READ, ADDR_STATS + 20'd40, 32'h0});
    @(negedge ring_clk) rst_ring_n = 0;
    repeat (3) @(negedge ring_clk);
    for (int count = 0; count < 12; count++) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid while the ring is in reset");
      @(negedge ring_clk);
    end
    rst_ring_n = 1;
    for (int count = 0; count < 2; count++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) fail("ring_out_valid in the ring's synchronizer cycles after reset");
    end

    // First cycle after the reset
    ring_in_data  <= {8'd0, OP_READ, ADDR_CONFIG + 20'd300, 32'h0};
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    ring_wait(response, 400);
    if (response[55:52] != OP_READ_RESP || response[21:0] != 22'h012340)
      fail($sformatf("first request after the ring reset answered %h, expected PATH_CONFIG 12340", response));
    repeat (40) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) fail("second response after the ring reset");

    // Reset during a write that core has taken, and a write sent in reset
    ring_send({8'd0, OP_WRITE, ADDR_CONFIG + 20'd301, 32'h0000_5550});
    repeat (3) @(negedge ring_clk);
    rst_ring_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_in_data  <= {8'd0, OP_WRITE, ADDR_CONFIG + 20'd300, 32'h003F_FFF0};
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    for (int count = 0; count < 8; count++) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid while the ring is in reset");
      @(negedge ring_clk);
    end
    rst_ring_n = 1;
    for (int count = 0; count < 60; count++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) fail($sformatf("ring out %h after the ring reset with no request", ring_out_data));
    end
    expect_reg(ADDR_CONFIG + 20'd301, 32'h0000_5550, "PATH_CONFIG written by an access that a ring reset met");
    expect_reg(ADDR_CONFIG + 20'd300, 32'h0001_2340, "PATH_CONFIG after a write sent during the ring reset");
    drain_frames();
    wait_core(40);
    reg_read(ADDR_RECEIVED, received_after);
    if (received_after < received_before) fail("OAM_RECEIVED lost over the ring reset");
    expect_reg(ADDR_ID, 32'h534B4F41, "ID after the ring reset");

    // Ring reset while a write waits in core for the sweep, then a request
    // that the node answers itself in the first cycle after the reset. The
    // next core access comes after the sweep, once the write has completed.
    pulse_core_reset(24);
    repeat (4) @(negedge ring_clk);
    ring_send({8'd0, OP_WRITE, ADDR_CONFIG + 20'd302, 32'h0000_6660});
    repeat (3) @(negedge ring_clk);
    rst_ring_n = 0;
    repeat (5) @(negedge ring_clk);
    rst_ring_n = 1;
    repeat (2) @(negedge ring_clk);
    ring_in_data  <= {8'd0, OP_READ, ADDR_OVERLAPS, 32'h0};
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    ring_wait(response, 400);
    if (response !== {8'd0, OP_READ_RESP, ADDR_OVERLAPS, 32'h0})
      fail($sformatf("RING_OVERLAPS read in the first cycle after a ring reset answered %h", response));
    wait_core(300);
    wait_ready();
    expect_reg(ADDR_CONFIG + 20'd302, 32'h0000_6660,
               "PATH_CONFIG written by an access that waited for the sweep over a ring reset");

    // ID read in the first cycle after a ring reset that met a write still
    // waiting in core for the sweep. Core must answer the read itself and
    // never with the write it held, which completes and is not answered.
    pulse_core_reset(24);
    repeat (4) @(negedge ring_clk);
    ring_send({8'd0, OP_WRITE, ADDR_CONFIG + 20'd303, 32'h0000_7770});
    repeat (3) @(negedge ring_clk);
    rst_ring_n = 0;
    repeat (5) @(negedge ring_clk);
    rst_ring_n = 1;
    repeat (2) @(negedge ring_clk);
    ring_in_data  <= {8'd0, OP_READ, ADDR_ID, 32'h0};
    ring_in_valid <= 1'b1;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    ring_wait(response, 400);
    if (response !== {8'd0, OP_READ_RESP, ADDR_ID, 32'h534B4F41})
      fail($sformatf("ID read in the first cycle after a ring reset that met a waiting write answered %h, expected %h",
                     response, {8'd0, OP_READ_RESP, ADDR_ID, 32'h534B4F41}));

    // Single response
    @(negedge ring_clk);
    for (int count = 0; count < 120; count++) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("second response %h after the ID read that followed the ring reset", ring_out_data));
      @(negedge ring_clk);
    end

    // Interrupted write and a following read
    wait_ready();
    expect_reg(ADDR_CONFIG + 20'd303, 32'h0000_7770,
               "PATH_CONFIG written by an access that waited for the sweep over a ring reset and an ID read");
    expect_reg(ADDR_ID, 32'h534B4F41, "ID read after the write that waited over a ring reset");
    check_shift_mode();
  endtask

  // ==========================================================================
  // Shift mode
  // ==========================================================================
  // With test_mode at 1 every clock root carries scan_clk and the
  // synchronized resets stay inactive, so the block keeps working with all
  // four reset ports low. The bench then drives the ports on scan_clk.
  task automatic scan_ring_access(input logic [63:0] word, output logic [63:0] response);
    @(negedge scan_clk);
    ring_in_data  <= word;
    ring_in_valid <= 1'b1;
    @(negedge scan_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 64'h0;
    for (int count = 0; count < 200; count++) begin
      if (ring_out_valid === 1'b1) begin
        response = ring_out_data;
        return;
      end
      @(negedge scan_clk);
    end
    fail("no ring response within 200 scan_clk cycles in shift mode");
  endtask

  task automatic check_shift_mode();
    logic [63:0] response, held;
    logic [65:0] rx_probe, tx_probe;
    bit          rx_seen, tx_seen;
    rx_probe = {64'hC3A5_0000_0000_0001, 2'b01};
    tx_probe = {64'h3CA5_0000_0000_0001, 2'b01};

    // A record waits on the result port
    result_hold = 1;
    send_pair(bank_path(180, 1), 8'd1, 2000, 100);
    drain_frames();
    wait_core(100);
    if (result_valid !== 1'b1) fail("no record waiting on the result port before shift mode");
    held = result_data;

    // Enter shift with every clock root low, then pull every reset port low
    stream_check = 0;
    shift_mode   = 1;
    @(negedge scan_clk);
    @(negedge core_clk);
    test_mode  = 1;
    rst_core_n = 0;
    rst_half_n = 0;
    rst_tod_n  = 0;
    rst_ring_n = 0;
    repeat (4) @(negedge scan_clk);
    if (result_valid !== 1'b1 || result_data !== held)
      fail($sformatf("result port shows %b %h with the reset ports low in shift mode, expected its waiting record %h",
                     result_valid, result_data, held));

    // Stream latencies count scan_clk cycles
    rx_in_block[65:0] <= rx_probe;
    tx_in_block[65:0] <= tx_probe;
    for (int count = 1; count <= 5; count++) begin
      @(negedge scan_clk);
      rx_seen = rx_out_block[65:0] === rx_probe;
      tx_seen = tx_out_block[65:0] === tx_probe;
      if (rx_seen != (count >= 3))
        fail($sformatf("Rx out %s the Rx in block %0d scan_clk cycles after it in shift mode, 3 expected",
                       rx_seen ? "carries" : "lacks", count));
      if (tx_seen != (count >= 4))
        fail($sformatf("Tx out %s the Tx in block %0d scan_clk cycles after it in shift mode, 4 expected",
                       tx_seen ? "carries" : "lacks", count));
    end

    // Ring access and a result transfer on scan_clk
    scan_ring_access({8'd0, OP_READ, ADDR_ID, 32'h0}, response);
    if (response !== {8'd0, OP_READ_RESP, ADDR_ID, 32'h534B4F41})
      fail($sformatf("ID read in shift mode answered %h", response));
    result_hold = 0;
    repeat (3) @(negedge scan_clk);
    if (result_valid !== 1'b0) fail("record not taken on the result port in shift mode");
  endtask

  // ==========================================================================
  // Time of day
  // ==========================================================================
  task automatic run_tod();
    logic [63:0] response;
    logic [31:0] data;
    logic [9:0]  probe, requester, pair_path;
    longint      locked_offset, step, boundary, crossing;
    frame_t      frame;
    logic [63:0] record;
    logic [9:0]  replier;
    logic [31:0] jumps;
    longint      t2, t3, got;
    longint      saturated = (longint'(1) <<< 39) - 1;
    longint      jump_ns [3] = '{-64'sd20000, -64'sd2000000000, 64'sd2000000000};
    probe     = 10'd1021;
    requester = spread_path(40, 2);
    pair_path = spread_path(41, 3);

    // Lock after power-up
    calibrate();
    locked_offset = core_offset;
    $display("tod: core time %0d ninths from the time of day after lock", locked_offset);
    if (abs_value(locked_offset) > 72)
      fail($sformatf("core time %0d ninths from the time of day after lock, beyond the 8 ns jump threshold",
                     locked_offset));
    reg_write(ADDR_CLEAR, 32'h1);

    // A sample on every tod_clk edge: those meeting a busy handshake are ignored
    tod_every = 1;
    wait_core(3000);
    expect_reg(ADDR_TOD_JUMPS, 32'd0, "TOD_JUMPS with a sample on every edge");
    calibrate();
    if (core_offset != locked_offset)
      fail($sformatf("core time moved from %0d to %0d ninths without a jump", locked_offset, core_offset));

    // Step below the threshold, toward core time
    step = locked_offset < 0 ? -4 : 4;
    tod_offset_ninths += 9 * step;
    wait_core(3000);
    expect_reg(ADDR_TOD_JUMPS, 32'd0, "TOD_JUMPS after a 4 ns step");
    calibrate();
    if (core_offset != locked_offset)
      fail($sformatf("core time moved from %0d to %0d ninths after a 4 ns step", locked_offset, core_offset));

    // Jump forward by 5 us
    calibrated = 0;
    tod_offset_ninths += 9 * 5000;
    wait_core(2000);
    expect_reg(ADDR_TOD_JUMPS, 32'd1, "TOD_JUMPS after a 5 us jump");
    calibrate();
    $display("tod: core time %0d ninths from the time of day after a 5 us jump", core_offset - tod_offset_ninths);
    if (abs_value(core_offset - tod_offset_ninths) > 72)
      fail($sformatf("core time %0d ninths from the time of day after a 5 us jump", core_offset - tod_offset_ninths));

    // Jump back by one second and 5 us
    calibrated = 0;
    tod_offset_ninths -= 9 * (64'd1000000000 + 5000);
    wait_core(2000);
    expect_reg(ADDR_TOD_JUMPS, 32'd2, "TOD_JUMPS after a jump back across seconds");
    calibrate();
    if (abs_value(core_offset - tod_offset_ninths) > 72)
      fail($sformatf("core time %0d ninths from the time of day after a jump back", core_offset - tod_offset_ninths));

    // Core time set 5 us before a second boundary
    calibrated        = 0;
    boundary          = ((now_ninths() + tod_offset_ninths) / 9 / 64'd1000000000 + 1) * 64'd1000000000;
    tod_offset_ninths = 9 * (boundary - 5000) - now_ninths();
    wait_core(1000);
    expect_reg(ADDR_TOD_JUMPS, 32'd3, "TOD_JUMPS after a jump to 5 us before a second boundary");

    // Jump forward by 3 ms, so the sample lies in the next second while core
    // time is still in this one. The check comes before core time crosses.
    tod_offset_ninths += 9 * 3000000;
    wait_core(600);
    expect_reg(ADDR_TOD_JUMPS, 32'd4, "TOD_JUMPS after a 3 ms jump across a second boundary");
    calibrate();
    if (abs_value(core_offset - tod_offset_ninths) > 72)
      fail($sformatf("core time %0d ninths from the time of day after a 3 ms jump across a second boundary",
                     core_offset - tod_offset_ninths));

    // Rx stamps across a second boundary: a 1DM at position 2 in each of 16
    // cycles around the cycle in which core time crosses it
    calibrated        = 0;
    boundary          = ((now_ninths() + tod_offset_ninths) / 9 / 64'd1000000000 + 1) * 64'd1000000000;
    tod_offset_ninths = 9 * (boundary - 4000) - now_ninths();
    wait_core(1000);
    expect_reg(ADDR_TOD_JUMPS, 32'd5, "TOD_JUMPS after a jump to 4 us before a second boundary");
    calibrate();
    crossing = (9 * boundary - BASE_NINTHS - core_offset) / 8 - 2;
    while (stamp_ns(crossing, 2) < boundary) crossing++;
    if (crossing < cycle + 40) fail("second boundary of core time reached before the stamp check could start");
    while (cycle < crossing - 10) wait_core(1);
    for (int index = 0; index < 4; index++) path_records[spread_path(230, index)].delete();
    applied_cycles.delete();
    for (int index = 0; index < 16; index++) begin
      frame = idle_frame();
      put_message(frame, 2, spread_path(230, index % 4), 4'd1, 8'd0, 500 + index, 40'h0);
      frame.log_apply = 1;
      rx_frames.push_back(frame);
    end
    drain_frames();
    for (int index = 0; index < 4; index++) wait_records(spread_path(230, index), 4, 400);
    if (applied_cycles[0] >= crossing || applied_cycles[15] < crossing)
      fail($sformatf("1DMs at cycles %0d to %0d miss the second boundary at cycle %0d", applied_cycles[0],
                     applied_cycles[15], crossing));
    for (int index = 0; index < 16; index++) begin
      record = path_records[spread_path(230, index % 4)][index / 4];
      if (record[63:60] != 4'd2 || record[48] != 1'b0 || longint'($signed(record[23:0])) != 500 + index)
        fail($sformatf("1DM at position 2, %0d cycles from the second boundary: record %h, expected one-way delay %0d",
                       applied_cycles[index] - crossing, record, 500 + index));
    end
    tod_every = 4;

    // Core reset with samples of a wrong time during it and none after it:
    // sweep, then unlocked
    calibrated        = 0;
    tx_plain_from     = 0;
    tx_plain_until    = 64'h7FFF_FFFF_FFFF;
    tod_offset_ninths += 9 * 64'd1000000000;
    @(negedge core_clk) rst_core_n = 0;
    wait_core(60);
    tod_drive = 0;
    repeat (3) @(negedge tod_clk);
    pulse_core_reset(1);
    tod_offset_ninths -= 9 * 64'd1000000000;
    for (int attempt = 0; attempt < 300; attempt++) begin
      ring_access(OP_READ, ADDR_STATUS, 32'h0, response);
      if (response[55:52] == OP_READ_RESP && response[0] == 1'b0) break;
    end
    expect_reg(ADDR_STATUS, status_word(2'b00), "STATUS after the sweep with no time of day");

    // Unlocked: no event written, no message inserted
    reg_write(ADDR_CONFIG + 20'(requester), 32'h3);
    tx_paths[4] = requester;
    send_one(pair_path, 1, 4'd3, 8'd4, 700, 40'h0);
    send_one(pair_path, 5, 4'd4, 8'd4, 0, 40'd100);
    send_one(pair_path, 2, 4'd1, 8'd0, 300, 40'h0);
    drain_frames();
    wait_core(2 * TICK + 200);
    if (path_records[pair_path].size() != 0) fail("result record from events received while unlocked");
    expect_reg(ADDR_RECEIVED, 32'd0, "OAM_RECEIVED while unlocked");
    expect_reg(ADDR_TAG_MISMATCH, 32'd0, "TAG_MISMATCHES while unlocked");
    expect_reg(ADDR_STATS + 20'(pair_path) * 8 + 5, 32'd0, "PATH_STATS count while unlocked");
    if (tx_kind_log[requester].size() != 0) fail("request inserted while unlocked");

    // Lock on the first sample
    tod_drive      = 1;
    tx_plain_until = cycle;
    wait_ready();
    expect_reg(ADDR_TOD_JUMPS, 32'd0, "TOD_JUMPS after lock");
    calibrate();
    if (abs_value(core_offset - tod_offset_ninths) > 72)
      fail($sformatf("core time %0d ninths from the time of day after a new lock", core_offset - tod_offset_ninths));
    result_strict    = 1;
    result_tolerance = 0;
    send_pair(pair_path, 8'd5, 4200, 1200);
    drain_frames();
    wait_records(pair_path, 1, 300);
    for (int waited = 0; waited < 2 * TICK + 200 && tx_kind_log[requester].size() == 0; waited++) wait_core(1);
    if (tx_kind_log[requester].size() == 0) fail("no request inserted within two ticks of the lock");
    reg_write(ADDR_CONFIG + 20'(requester), 32'h0);

    // T3 - T2 over time-of-day jumps. A DMM taken just after a second
    // boundary and answered after a 20 us jump back gives the exact
    // difference across the boundary. DMMs answered after 2 s jumps back
    // and forward give the saturated difference of each sign.
    track = 1;
    reg_read(ADDR_TOD_JUMPS, jumps);
    calibrated        = 0;
    boundary          = ((now_ninths() + tod_offset_ninths) / 9 / 64'd1000000000 + 1) * 64'd1000000000;
    tod_offset_ninths = 9 * (boundary - 4000) - now_ninths();
    wait_core(1000);
    calibrate();
    crossing = (9 * boundary - BASE_NINTHS - core_offset) / 8 - 2;
    while (stamp_ns(crossing, 0) < boundary) crossing++;
    if (crossing < cycle + 10) fail("second boundary of core time reached before the DMM could be sent");
    while (cycle < crossing) wait_core(1);
    for (int index = 0; index < 3; index++) begin
      replier = spread_path(45, index);
      applied_cycles.delete();
      send_one(replier, 0, 4'd2, 8'd0, 100, 40'h0);
      rx_frames[rx_frames.size() - 1].log_apply = 1;
      drain_frames();
      t2 = stamp_ns(applied_cycles[0], 0);
      calibrated = 0;
      tod_offset_ninths += 9 * jump_ns[index];
      wait_core(1000);
      calibrate();
      tx_paths[1] = replier;
      for (int waited = 0; waited < 400 && tx_kind_log[replier].size() < 2; waited++) wait_core(1);
      tx_paths[1] = 10'd901;
      if (tx_kind_log[replier].size() != 2 || tx_kind_log[replier][0] != 3 || tx_kind_log[replier][1] != 4)
        fail($sformatf("path %0d sent %0d blocks after a jump of %0d ns, expected DMR-1 and DMR-2", replier,
                       tx_kind_log[replier].size(), jump_ns[index]));
      t3  = stamp_ns(tx_cycle_log[replier][0], tx_pos_log[replier][0]);
      got = longint'($signed(tx_value_log[replier][1][39:0]));
      if (index == 0 && t3 / 1000000000 != t2 / 1000000000 - 1)
        fail($sformatf("T2 %0d ns and T3 %0d ns are not one second boundary apart", t2, t3));
      if (got != limited_difference(t3, t2) || (index > 0 && got != (index == 1 ? -saturated : saturated)))
        fail($sformatf("DMR-2 after a jump of %0d ns carries T3 - T2 %0d ns, expected %0d (T2 %0d, T3 %0d)",
                       jump_ns[index], got, limited_difference(t3, t2), t2, t3));
    end
    expect_reg(ADDR_TOD_JUMPS, jumps + 4, "TOD_JUMPS after the jumps between DMMs and their replies");
  endtask

  // ==========================================================================
  // Tod reset alone
  // ==========================================================================
  task automatic run_reset_tod();
    logic [31:0] data, received;
    logic [9:0]  probe, requester, pair_path, replier;
    longint      release_cycle, seen;
    probe     = 10'd1021;
    requester = spread_path(40, 2);
    pair_path = spread_path(41, 3);
    replier   = bank_path(42, 1);
    calibrate();
    track = 1;

    // Traffic: a request every tick, Rx events, replies
    reg_write(ADDR_CONFIG + 20'(requester), 32'h3);
    tx_paths[2]  = requester;
    tx_paths[6]  = replier;
    traffic_mode = 2;
    for (int waited = 0; waited < 2 * TICK + 200 && tx_kind_log[requester].size() == 0; waited++) wait_core(1);
    if (tx_kind_log[requester].size() == 0) fail("no request inserted before the tod reset");
    reg_write(ADDR_CLEAR, 32'h1);

    // Tod reset in mid-traffic, with samples of a wrong time during it
    @(negedge tod_clk) rst_tod_n = 0;
    calibrated        = 0;
    tx_plain_from     = cycle + 12;
    tx_plain_until    = 64'h7FFF_FFFF_FFFF;
    tod_offset_ninths = 9 * 64'd1000000000;
    repeat (8) @(negedge tod_clk);
    expect_reg(ADDR_STATUS, status_word(2'b00), "STATUS during the tod reset");
    send_one(pair_path, 1, 4'd3, 8'd4, 700, 40'h0);
    send_one(pair_path, 5, 4'd4, 8'd4, 0, 40'd100);
    send_one(replier, 3, 4'd2, 8'd0, 100, 40'h0);
    drain_frames();
    wait_core(40);
    reg_read(ADDR_RECEIVED, received);
    expect_reg(ADDR_ID, 32'h534B4F41, "ID during the tod reset");
    repeat (20) @(negedge tod_clk);

    // First tod cycle after the reset: one sample, 3 us ahead, and no other
    tod_drive         = 0;
    tod_offset_ninths = 9 * 3000;
    @(negedge tod_clk) rst_tod_n = 1;
    release_cycle = cycle;
    @(negedge tod_clk);
    tod_single = 1;
    @(negedge tod_clk);
    #0.1 tod_single = 0;
    tx_plain_until = release_cycle;
    repeat (30) @(negedge tod_clk);
    expect_reg(ADDR_STATUS, status_word(2'b10), "STATUS after one sample in the first cycle after the tod reset");
    expect_reg(ADDR_TOD_JUMPS, 32'd0, "TOD_JUMPS after the lock that follows the tod reset");
    calibrate();
    $display("reset_tod: core time %0d ninths from the time of day after the reset", core_offset - tod_offset_ninths);
    if (abs_value(core_offset - tod_offset_ninths) > 72)
      fail($sformatf("core time %0d ninths from the first sample after the tod reset", core_offset - tod_offset_ninths));

    // Events of the unlocked time left nothing behind
    if (path_records[pair_path].size() != 0) fail("result record from events received during the tod reset");
    expect_reg(ADDR_TAG_MISMATCH, 32'd0, "TAG_MISMATCHES after events during the tod reset");
    expect_reg(ADDR_STATS + 20'(pair_path) * 8 + 5, 32'd0, "PATH_STATS count after events during the tod reset");
    if (replies_sent[replier] != 0) fail("reply sent for a DMM received during the tod reset");
    void'(dmm_t1[replier].pop_front());
    void'(dmm_cycle[replier].pop_front());
    void'(dmm_pos[replier].pop_front());
    void'(dmm_t2[replier].pop_front());

    // Normal operation resumes
    tod_drive = 1;
    wait_core(1000);
    expect_reg(ADDR_TOD_JUMPS, 32'd0, "TOD_JUMPS once samples resume");
    result_strict    = 1;
    result_tolerance = 0;
    send_pair(pair_path, 8'd5, 4200, 1200);
    send_one(replier, 3, 4'd2, 8'd0, 100, 40'h0);
    drain_frames();
    wait_records(pair_path, 1, 300);
    seen = tx_kind_log[requester].size();
    for (int waited = 0; waited < 2 * TICK + 200 && tx_kind_log[requester].size() == seen; waited++) wait_core(1);
    if (tx_kind_log[requester].size() == seen) fail("no request inserted within two ticks after the tod reset");
    for (int waited = 0; waited < 400 && replies_sent[replier] == 0; waited++) wait_core(1);
    if (replies_sent[replier] != 1) fail($sformatf("%0d replies after the tod reset, expected 1", replies_sent[replier]));
    traffic_mode = 0;
    reg_write(ADDR_CONFIG + 20'(requester), 32'h0);
    drain_frames();
  endtask

  // ==========================================================================
  // Core time against the time of day
  // ==========================================================================
  // One sample at the first tod_clk edge that falls at the given place in the
  // core cycle, reached by stretching a high phase of tod_clk. With lead
  // given, the time of day is set so that the sample leads core time, as
  // core_offset measures it, by lead to lead + 8 ninths, and the true time
  // is extra ninths past the sample. The lead the sample carried is returned.
  task automatic single_sample(input real place, input bit relative, input longint lead, input int extra,
                               output longint carried);
    real    edge_ns, shift;
    longint sample;
    @(posedge tod_clk);
    #0.1;
    edge_ns     = $realtime - 0.1 + 3.2;
    shift       = (edge_ns - period_ns / 2.0) / period_ns;
    shift       = place - (shift - $floor(shift));
    tod_stretch = (shift - $floor(shift)) * period_ns;
    edge_ns     = edge_ns + tod_stretch;
    if (relative) begin
      sample            = (tod_truth(edge_ns) + core_offset + lead + 8) / 9;
      tod_offset_ninths = 9 * sample - tod_truth(edge_ns) + extra;
    end
    tod_single = 1;
    @(posedge tod_clk);
    if (tod_valid !== 1'b1) fail("no sample driven at the chosen tod_clk edge");
    sample  = longint'(tod_time[79:32]) * 64'd1000000000 + longint'(tod_time[31:0]);
    carried = 9 * sample - tod_truth($realtime) - core_offset;
    #0.1 tod_single = 0;
  endtask

  // One 1DM at each position, in consecutive cycles and an order that
  // spreads the ninth of the time over the eight. T2 is T1 plus the one-way
  // delay, compared with the time of day at the core_clk edge that takes the
  // block, plus p ninths, rounded to the nanosecond.
  task automatic rx_stamp_errors(output longint low, output longint high);
    frame_t      frame;
    logic [63:0] record;
    longint      hint, t1, t2, truth;
    int          p;
    hint = tod_offset_ninths / 9;
    for (int index = 0; index < 4; index++) path_records[spread_path(245, index)].delete();
    applied_cycles.delete();
    for (int index = 0; index < 8; index++) begin
      frame = idle_frame();
      put_message(frame, (5 * index) % 8, spread_path(245, index % 4), 4'd1, 8'd0, 500 - hint, 40'h0);
      frame.log_apply = 1;
      rx_frames.push_back(frame);
    end
    drain_frames();
    for (int index = 0; index < 4; index++) wait_records(spread_path(245, index), 2, 400);
    low  = 64'sd1000000;
    high = -64'sd1000000;
    for (int index = 0; index < 8; index++) begin
      p      = (5 * index) % 8;
      record = path_records[spread_path(245, index % 4)][index / 4];
      t1     = base_ns(applied_cycles[index], p) - (500 - hint);
      t2     = t1 + longint'($signed(record[23:0]));
      truth  = (BASE_NINTHS + 64'd8 * applied_cycles[index] + tod_offset_ninths + p + 4) / 9;
      if (t2 - truth < low) low = t2 - truth;
      if (t2 - truth > high) high = t2 - truth;
    end
    for (int index = 0; index < 4; index++) path_records[spread_path(245, index)].delete();
  endtask

  // Each run locks on one sample after a core reset, at its own place of the
  // tod_clk edge in the core cycle. Rx stamps and core time must then be
  // within 1 ns of the time of day. A sample 6.0 to 6.9 ns ahead of core
  // time must change nothing, and one 9.6 to 10.4 ns ahead must be loaded.
  task automatic run_tod_align();
    logic [63:0] response;
    logic [31:0] jumps;
    longint      carried, locked, error, lead, stamp_low, stamp_high;
    longint      error_low, error_high, stamps_low, stamps_high;
    int          runs, lock_misses, stamp_misses, kept_misses, load_misses;
    real         place;
    string       kept, loaded, summary;
    runs         = 10;
    lock_misses  = 0;
    stamp_misses = 0;
    kept_misses  = 0;
    load_misses  = 0;
    error_low    = 64'sd1000000;
    error_high   = -64'sd1000000;
    stamps_low   = 64'sd1000000;
    stamps_high  = -64'sd1000000;
    tod_drive    = 0;
    repeat (40) @(negedge tod_clk);
    for (int run = 0; run < runs; run++) begin
      place = (real'(run) + 0.5) / real'(runs);

      // Core reset, with tod_valid at 0 through the sweep
      calibrated = 0;
      pulse_core_reset(24);
      for (int attempt = 0; attempt < 300; attempt++) begin
        ring_access(OP_READ, ADDR_STATUS, 32'h0, response);
        if (response[55:52] == OP_READ_RESP && response[0] == 1'b0) break;
      end
      expect_reg(ADDR_STATUS, status_word(2'b00), "STATUS after the sweep with tod_valid at 0");

      // Lock on one sample
      tod_offset_ninths = 9 * (64'd2000 + 64'd7919 * run) + run % 9;
      single_sample(place, 0, 0, 0, carried);
      wait_core(100);
      expect_reg(ADDR_STATUS, status_word(2'b10), "STATUS after one time-of-day sample");
      expect_reg(ADDR_TOD_JUMPS, 32'd0, "TOD_JUMPS after the lock");
      rx_stamp_errors(stamp_low, stamp_high);
      calibrate();
      locked = core_offset;
      error  = core_offset - tod_offset_ninths;
      if (abs_value(error) > 9) lock_misses++;
      if (stamp_low < -1 || stamp_high > 1) stamp_misses++;
      if (error < error_low) error_low = error;
      if (error > error_high) error_high = error;
      if (stamp_low < stamps_low) stamps_low = stamp_low;
      if (stamp_high > stamps_high) stamps_high = stamp_high;

      // Sample 6.0 to 6.9 ns ahead of core time
      single_sample(place, 1, 54, (run * 4) % 9, lead);
      if (lead < 53 || lead > 63) fail($sformatf("sample %0d ninths ahead of core time, 54 to 62 intended", lead));
      wait_core(100);
      reg_read(ADDR_TOD_JUMPS, jumps);
      calibrate();
      kept = $sformatf("%0d ninths ahead kept off", lead);
      if (jumps != 0 || core_offset != locked) begin
        kept = $sformatf("%0d ninths ahead loaded", lead);
        kept_misses++;
      end

      // Sample 9.6 to 10.4 ns ahead of core time
      single_sample(place, 1, 86, (run * 7) % 9, lead);
      if (lead < 85 || lead > 95) fail($sformatf("sample %0d ninths ahead of core time, 86 to 94 intended", lead));
      wait_core(100);
      reg_read(ADDR_TOD_JUMPS, jumps);
      calibrate();
      loaded = jumps == 1 ? "loaded" : "not loaded";
      loaded = $sformatf("%0d ninths ahead %s, core time then %0d ninths from the time of day", lead, loaded,
                         core_offset - tod_offset_ninths);
      if (jumps != 1 || abs_value(core_offset - tod_offset_ninths) > 9) load_misses++;
      $display("tod_align: run %0d, edge at %0.2f of the core cycle: core time %0d ninths from the time of day, %s",
               run, place, error, $sformatf("Rx stamps %0d to %0d ns; %s; %s", stamp_low, stamp_high, kept, loaded));
    end
    $display("tod_align: core time %0d to %0d ninths from the time of day after lock, Rx stamps %0d to %0d ns", error_low,
             error_high, stamps_low, stamps_high);
    summary = $sformatf("of %0d runs, core time beyond 1 ns of the time of day after lock in %0d", runs, lock_misses);
    summary = {summary, $sformatf(", Rx stamps beyond 1 ns in %0d, a sample 6 ns ahead loaded in %0d", stamp_misses,
                                  kept_misses)};
    summary = {summary, $sformatf(", a sample 10 ns ahead not loaded to within 1 ns in %0d", load_misses)};
    if (lock_misses + stamp_misses + kept_misses + load_misses > 0) fail(summary);
  endtask

  // ==========================================================================
  // Half reset alone
  // ==========================================================================
  task automatic run_reset_half();
    logic [31:0] drops, data;
    logic [31:0] one_update [6];
    int          delivered;
    longint      release_cycle;
    result_strict = 1;
    traffic_mode  = 2;
    reg_write(ADDR_CLEAR, 32'h1);

    // Records waiting on the result port
    result_hold = 1;
    for (int pair = 0; pair < 6; pair++) send_pair(bank_path(60 + pair, 1), 8'(pair + 1), 2000 + 100 * pair, 50);
    drain_frames();
    wait_core(100);
    if (result_valid !== 1'b1) fail("no record waiting on the result port before the half reset");

    // Half reset in mid-traffic: the waiting records are discarded
    @(negedge half_clk) rst_half_n = 0;
    for (int pair = 0; pair < 6; pair++) expect_two[bank_path(60 + pair, 1)].delete();
    repeat (3) @(negedge half_clk);
    half_reset_window = 1;

    // Records reaching the port side in reset are dropped and counted
    for (int pair = 0; pair < 4; pair++) begin
      send_pair(spread_path(70 + pair, 2), 8'(pair + 1), 3000, 100);
      expect_two[spread_path(70 + pair, 2)].delete();
    end
    drain_frames();
    wait_core(60);
    expect_reg(ADDR_RESULT_DROPS, 32'd4, "RESULT_DROPS for records made during the half reset");
    expect_reg(ADDR_ID, 32'h534B4F41, "ID during the half reset");
    expect_reg(ADDR_STATS + 20'(spread_path(70, 2)) * 8 + 5, 32'd1, "PATH_STATS count for a record dropped in reset");
    expect_reg(ADDR_STATS + 20'(bank_path(60, 1)) * 8 + 5, 32'd1, "PATH_STATS count for a record discarded in reset");

    // Records made around the end of the reset: each is read once or counted
    result_hold = 0;
    for (int pair = 0; pair < 8; pair++) send_pair(spread_path(80 + pair, 3), 8'(pair + 1), 2500 + pair, 20);
    wait_core(14);
    @(negedge half_clk) rst_half_n = 1;
    release_cycle = cycle;
    @(negedge half_clk);
    half_reset_window = 0;
    drain_frames();
    wait_core(200);
    reg_read(ADDR_RESULT_DROPS, drops);
    delivered = 0;
    for (int pair = 0; pair < 8; pair++) begin
      delivered += path_records[spread_path(80 + pair, 3)].size();
      if (path_records[spread_path(80 + pair, 3)].size() > 1)
        fail($sformatf("record of path %0d read twice after the half reset", spread_path(80 + pair, 3)));
      expect_two[spread_path(80 + pair, 3)].delete();
    end
    $display("reset_half: of 8 records made around the end of the reset, %0d read and %0d dropped", delivered,
             drops - 4);
    if (delivered + drops - 4 != 8)
      fail($sformatf("%0d read and %0d dropped of 8 records made around the end of the half reset", delivered,
                     drops - 4));
    for (int pair = 0; pair < 6; pair++)
      if (path_records[bank_path(60 + pair, 1)].size() != 0)
        fail($sformatf("record of path %0d, discarded by the half reset, read after it", bank_path(60 + pair, 1)));

    // Normal operation
    for (int pair = 0; pair < 3; pair++) send_pair(bank_path(90 + pair, 0), 8'(pair + 1), 1800, 300);
    drain_frames();
    wait_core(200);
    for (int pair = 0; pair < 3; pair++) wait_records(bank_path(90 + pair, 0), 1, 10);
    expect_reg(ADDR_RESULT_DROPS, drops, "RESULT_DROPS after the half reset");
    traffic_mode = 0;
  endtask

  // ==========================================================================
  // Review cases, insert buffer and tags
  // ==========================================================================
  task automatic run_review_a();
    logic [31:0] data;
    logic [31:0] stats [6];
    logic [9:0]  own, reverse, tag_path, race, other, replier;
    longint      first_request, due, start;
    int          requests, dmms_race, dmms_other, delayed, on_time, latency;
    bit          done;
    logic [9:0]  periodic [5];
    longint      separation;
    logic [31:0] config_word [5] = '{32'h003, 32'h005, 32'h00B, 32'h08B, 32'h14D};
    string       order;
    calibrate();
    track            = 1;
    result_strict    = 1;
    result_tolerance = 0;
    reg_write(ADDR_CLEAR, 32'h1);

    // A DMM arrives while the path's own request waits in its entry, on four
    // paths over every bank at once
    for (int index = 0; index < 4; index++) reg_write(ADDR_CONFIG + 20'(spread_path(20, index)), 32'h1);
    wait_core(TICK + 100);
    for (int index = 0; index < 4; index++) reg_write(ADDR_CONFIG + 20'(spread_path(20, index)), 32'h0);
    wait_core(TICK + 100);
    for (int index = 0; index < 4; index++) begin
      own = spread_path(20, index);
      expect_reg(ADDR_CONFIG + 20'(own), 32'h0, "PATH_CONFIG of a disabled path with its request in an entry");
      send_one(own, 2 * index + 1, 4'd2, 8'd0, 300, 40'h0);
    end
    drain_frames();
    wait_core(200);
    for (int index = 0; index < 4; index++) begin
      own = spread_path(20, index);
      if (tx_kind_log[own].size() != 0) fail($sformatf("path %0d sent a block with no idle of its own", own));
      tx_paths[2 * index]     = own;
      tx_paths[2 * index + 1] = own;
    end
    for (int waited = 0; waited < 3 * TICK; waited++) begin
      done = 1;
      for (int index = 0; index < 4; index++) if (tx_kind_log[spread_path(20, index)].size() < 3) done = 0;
      if (done) break;
      wait_core(1);
    end
    wait_core(100);
    for (int p = 0; p < 8; p++) tx_paths[p] = 10'(900 + p);
    for (int index = 0; index < 4; index++) begin
      own = spread_path(20, index);
      if (tx_kind_log[own].size() != 3 || tx_kind_log[own][0] != 2 || tx_kind_log[own][1] != 3 ||
          tx_kind_log[own][2] != 4)
        fail($sformatf("path %0d sent %0d blocks (first kinds %0d %0d %0d), expected its DMM, then DMR-1 and DMR-2",
                       own, tx_kind_log[own].size(), tx_kind_log[own].size() > 0 ? tx_kind_log[own][0] : 0,
                       tx_kind_log[own].size() > 1 ? tx_kind_log[own][1] : 0,
                       tx_kind_log[own].size() > 2 ? tx_kind_log[own][2] : 0));
      for (int block = 0; block < 3; block++)
        if (tx_pos_log[own][block] != 2 * index)
          fail($sformatf("path %0d block %0d left at position %0d, the lowest idle of the path is %0d", own, block,
                         tx_pos_log[own][block], 2 * index));
    end

    // The path's reply holds its entry when its request comes due
    reverse = bank_path(21, 1);
    send_one(reverse, 2, 4'd2, 8'd0, 500, 40'h0);
    drain_frames();
    wait_core(100);
    reg_write(ADDR_CONFIG + 20'(reverse), 32'h3);
    wait_core(TICK + 100);
    expect_reg(ADDR_CONFIG + 20'(reverse), 32'h0040_0003, "PATH_CONFIG request pending behind the path's reply");
    tx_paths[3] = reverse;
    for (int waited = 0; waited < 3 * TICK && tx_kind_log[reverse].size() < 3; waited++) wait_core(1);
    reg_write(ADDR_CONFIG + 20'(reverse), 32'h0);
    tx_paths[3] = 10'd903;
    if (tx_kind_log[reverse].size() < 3 || tx_kind_log[reverse][0] != 3 || tx_kind_log[reverse][1] != 4 ||
        tx_kind_log[reverse][2] != 1)
      fail($sformatf("path %0d sent %0d blocks, expected DMR-1, DMR-2 and then its 1DM", reverse,
                     tx_kind_log[reverse].size()));
    wait_core(TICK + 100);
    expect_reg(ADDR_CONFIG + 20'(reverse), 32'h0, "PATH_CONFIG after the request left");

    // DMR-2 pairs only with the DMR-1 of its own tag
    tag_path = bank_path(22, 1);
    send_one(tag_path, 0, 4'd3, 8'd5, 101000, 40'h0);
    send_one(tag_path, 4, 4'd4, 8'd6, 0, 40'd21000);
    drain_frames();
    wait_core(100);
    expect_reg(ADDR_TAG_MISMATCH, 32'd1, "TAG_MISMATCHES after a DMR-2 of another tag");
    expect_stats(tag_path, STATS_RESET, "statistics after a DMR-2 of another tag");
    send_one(tag_path, 2, 4'd4, 8'd5, 0, 40'd1000);
    expect_two[tag_path].push_back(100000);
    drain_frames();
    wait_records(tag_path, 1, 300);
    stats = '{32'd100000, 32'd100000, 32'd100000, 32'd100000, 32'd0, 32'd1};
    expect_stats(tag_path, stats, "statistics after the DMR-2 of the stored tag");
    send_one(tag_path, 6, 4'd4, 8'd5, 0, 40'd1000);
    send_one(bank_path(23, 1), 1, 4'd4, 8'd1, 0, 40'd10);
    drain_frames();
    wait_core(100);
    expect_reg(ADDR_TAG_MISMATCH, 32'd3, "TAG_MISMATCHES after a repeated DMR-2 and one with no DMR-1");
    expect_stats(tag_path, stats, "statistics after a repeated DMR-2");
    if (path_records[tag_path].size() != 1) fail("record for a DMR-2 with no valid assembly");

    // Bank and scheduler allocating in one cycle, for one path and for two
    // paths of the bank. The reply latency from Rx in to Tx out places the
    // DMMs so that their allocation is swept across the request's.
    race  = bank_path(30, 1);
    other = bank_path(31, 1);
    tx_paths[2] = race;
    tx_paths[7] = other;
    applied_cycles.delete();
    send_one(other, 0, 4'd2, 8'd0, 200, 40'h0);
    rx_frames[rx_frames.size() - 1].log_apply = 1;
    drain_frames();
    for (int waited = 0; waited < 200 && tx_kind_log[other].size() == 0; waited++) wait_core(1);
    if (tx_kind_log[other].size() == 0) fail("no reply to a DMM on a path with an idle in every word");
    latency = int'(tx_cycle_log[other][0] - applied_cycles[0]);
    $display("review_a: DMR-1 leaves Tx out %0d cycles after its DMM enters Rx in", latency);
    wait_core(20);
    reg_write(ADDR_CONFIG + 20'(race), 32'h5);
    for (int waited = 0; waited < 3 * TICK && tx_kind_log[race].size() == 0; waited++) wait_core(1);
    if (tx_kind_log[race].size() == 0) fail("no request for a path due every other tick");
    first_request = tx_cycle_log[race][0];
    tx_kind_log[race].delete();
    tx_cycle_log[race].delete();
    dmms_race  = 0;
    dmms_other = 1;
    on_time    = 0;
    delayed    = 0;
    order      = "";
    applied_cycles.delete();
    for (int trial = 0; trial < 24; trial++) begin
      due = first_request + 64'(2 * TICK) * (trial + 1);
      while (cycle < due - latency - 6 + trial % 12) wait_core(1);
      if (trial < 12) begin
        send_one(race, 0, 4'd2, 8'd0, 200, 40'h0);
        dmms_race++;
      end else begin
        send_one(other, 0, 4'd2, 8'd0, 200, 40'h0);
        rx_frames[rx_frames.size() - 1].log_apply = 1;
        dmms_other++;
      end
    end
    wait_core(3 * TICK);
    reg_write(ADDR_CONFIG + 20'(race), 32'h0);
    wait_core(200);
    if (replies_sent[race] != dmms_race || replies_sent[other] != dmms_other)
      fail($sformatf("%0d and %0d replies for %0d and %0d DMMs swept across the request's visit",
                     replies_sent[race], replies_sent[other], dmms_race, dmms_other));
    for (int trial = 0; trial < 24; trial++) begin
      due      = first_request + 64'(2 * TICK) * (trial + 1);
      requests = 0;
      for (int index = 0; index < tx_kind_log[race].size(); index++) begin
        if (tx_kind_log[race][index] != 2) continue;
        if (tx_cycle_log[race][index] < due - 200 || tx_cycle_log[race][index] >= due + 2 * TICK - 200) continue;
        requests++;
        if (tx_cycle_log[race][index] == due) begin
          order = {order, "-"};
          on_time++;
        end else if (tx_cycle_log[race][index] == due + TICK) begin
          order = {order, "D"};
          delayed++;
        end else begin
          fail($sformatf("request of trial %0d left %0d cycles after its visit, expected 0 or one tick", trial,
                         tx_cycle_log[race][index] - due));
        end
      end
      if (requests != 1)
        fail($sformatf("%0d requests in trial %0d, one per due tick expected", requests, trial));
      if (trial == 11) order = {order, " "};
    end
    // The other path holds no entry and one is free, so its reply is granted
    // in the DMM's own slot, whose start depends on the bank's two-cycle phase
    for (int trial = 0; trial < 12; trial++)
      if (abs_value(tx_cycle_log[other][2 + 2 * trial] - applied_cycles[trial] - latency) > 1)
        fail($sformatf("DMR-1 of path %0d left %0d cycles after its DMM, %0d +- 1 expected with an entry free", other,
                       tx_cycle_log[other][2 + 2 * trial] - applied_cycles[trial], latency));
    $display("review_a: request on time (-) or one tick late (D), DMM %0d to %0d cycles before it, same path then other path: %s",
             latency + 6, latency - 5, order);
    if (order.substr(0, 11) == "------------" || order.substr(0, 11) == "DDDDDDDDDDDD")
      fail($sformatf("DMMs on the requesting path never met its visit on both sides (%s)", order));
    tx_paths[2] = 10'd902;
    tx_paths[7] = 10'd907;

    // Request periods and phases over exactly 16 ticks
    for (int index = 0; index < 5; index++) begin
      periodic[index]    = spread_path(200 + index, index == 3 ? 2 : index % 4);
      tx_paths[index]    = periodic[index];
      reg_write(ADDR_CONFIG + 20'(periodic[index]), config_word[index]);
    end
    wait_core(TICK + 100);
    start = cycle;
    for (int index = 0; index < 5; index++) begin
      tx_kind_log[periodic[index]].delete();
      tx_cycle_log[periodic[index]].delete();
    end
    wait_core(16 * TICK);
    for (int index = 0; index < 5; index++) begin
      requests = 0;
      for (int entry = 0; entry < tx_kind_log[periodic[index]].size(); entry++) begin
        if (tx_cycle_log[periodic[index]][entry] >= start + 16 * TICK) continue;
        requests++;
        if (tx_kind_log[periodic[index]][entry] != (config_word[index][1] ? 1 : 2))
          fail($sformatf("path %0d with kind %0d sent message type %0d", periodic[index], config_word[index][1],
                         tx_kind_log[periodic[index]][entry]));
        if (entry > 0 && tx_cycle_log[periodic[index]][entry] - tx_cycle_log[periodic[index]][entry - 1] !=
            64'(TICK) << config_word[index][5:2])
          fail($sformatf("path %0d with exponent %0d sent requests %0d cycles apart", periodic[index],
                         config_word[index][5:2],
                         tx_cycle_log[periodic[index]][entry] - tx_cycle_log[periodic[index]][entry - 1]));
      end
      if (requests != 16 >> config_word[index][5:2])
        fail($sformatf("path %0d with exponent %0d sent %0d requests in 16 ticks, expected %0d", periodic[index],
                       config_word[index][5:2], requests, 16 >> config_word[index][5:2]));
    end
    // Rows of one bank differ by less than a tick within the scan
    separation = (tx_cycle_log[periodic[3]][0] - tx_cycle_log[periodic[2]][0] + 8 * TICK) % (4 * TICK);
    if (separation <= TICK || separation >= 3 * TICK)
      fail($sformatf("paths with phases 0 and 2 of a four-tick period sent %0d cycles apart modulo four ticks",
                     separation));
    for (int index = 0; index < 5; index++) begin
      reg_write(ADDR_CONFIG + 20'(periodic[index]), 32'h0);
      tx_paths[index] = 10'(900 + index);
    end
    expect_reg(ADDR_NEG_DELAYS, 32'd0, "NEG_DELAYS");
    expect_reg(ADDR_MISSED_TX, 32'd0, "MISSED_TX");
  endtask

  // ==========================================================================
  // Review cases, pending marks and released entries
  // ==========================================================================
  task automatic run_review_b();
    logic [31:0] data, drops, missed;
    logic [9:0]  path;
    logic [31:0] written [ROWS];
    bit          was_written [ROWS];
    longint      first_write, enabled, window_start, window_end, sent, waited;
    int          unanswered, total, low, high, target;
    longint      present [4];
    longint      replies_before [4];
    longint      sent_before;
    longint      stale_before [8];
    longint      answered_before [ROWS];
    bit          done;
    calibrate();
    track            = 1;
    result_strict    = 1;
    result_tolerance = 0;
    reg_write(ADDR_CLEAR, 32'h1);

    // Requests from every entry of bank 0: its paths of rows 177 up take all
    // entries while absent, are disabled with their requests held, and then
    // each sends one DMM when its row comes round in the rotating calendar
    tx_rotate_bank = 0;
    for (int row = 177; row < 177 + BANK_ENTRIES; row++) begin
      tx_absent[bank_path(row, 0)] = 1;
      reg_write(ADDR_CONFIG + 20'(bank_path(row, 0)), 32'h1);
    end
    wait_core(TICK + 100);
    for (int row = 177; row < 177 + BANK_ENTRIES; row++) reg_write(ADDR_CONFIG + 20'(bank_path(row, 0)), 32'h0);
    for (int row = 177; row < 177 + BANK_ENTRIES; row++) tx_absent[bank_path(row, 0)] = 0;
    wait_core(4 * ROWS / 8);
    for (int row = 177; row < 177 + BANK_ENTRIES; row++) begin
      path = bank_path(row, 0);
      if (tx_kind_log[path].size() != 1 || tx_kind_log[path][0] != 2)
        fail($sformatf("path %0d sent %0d blocks (first kind %0d) from its held entry, expected one DMM", path,
                       tx_kind_log[path].size(), tx_kind_log[path].size() > 0 ? tx_kind_log[path][0] : 0));
    end
    tx_rotate_bank = -1;

    // Each bank in turn: every entry holds a reply of a path absent from the
    // calendar while DMMs arrive for every other row at the bank rate, with
    // ring writes to the PATH_CONFIG rows that the marks land on
    for (int busy = 0; busy < NUM_BANKS; busy++) begin
      tx_rotate_bank = busy;
      for (int row = 0; row < BANK_ENTRIES; row++) begin
        tx_absent[bank_path(row, busy)] = 1;
        send_one(bank_path(row, busy), row, 4'd2, 8'd0, 100, 40'h0);
      end
      drain_frames();
      wait_core(100);
      for (int row = BANK_ENTRIES; row < ROWS; row++) begin
        send_one(bank_path(row, busy), row % 8, 4'd2, 8'd0, 100, 40'h0);
        rx_frames.push_back(idle_frame());
      end
      for (int row = 0; row < ROWS; row++) was_written[row] = 0;
      while (rx_frames.size() > 8) begin
        target = BANK_ENTRIES + (2 * (ROWS - BANK_ENTRIES) - rx_frames.size()) / 2 + 8;
        if (target >= ROWS) break;
        written[target]     = {10'd0, 16'(target * 37), 4'(target % 16), 1'b1, 1'b0};
        was_written[target] = 1;
        reg_write(ADDR_CONFIG + 20'(bank_path(target, busy)), written[target]);
      end
      drain_frames();
      wait_core(200);
      reg_read(ADDR_EVENT_DROPS + 20'(busy), drops);

      // Entries free again: every DMM that entered the queue is answered once
      for (int row = 0; row < BANK_ENTRIES; row++) tx_absent[bank_path(row, busy)] = 0;
      waited = 0;
      do begin
        wait_core(TICK);
        waited += TICK;
        total = 0;
        for (int row = 0; row < ROWS; row++) total += int'(replies_sent[bank_path(row, busy)]);
      end while (total < ROWS - int'(drops) && waited < 16 * TICK);
      wait_core(200);
      unanswered = 0;
      total      = 0;
      for (int row = 0; row < ROWS; row++) begin
        path = bank_path(row, busy);
        if (replies_sent[path] > 1) fail($sformatf("%0d replies for one DMM on path %0d", replies_sent[path], path));
        if (replies_sent[path] == 0) unanswered++;
        total += int'(replies_sent[path]);
      end
      $display("review_b: bank %0d, %0d DMMs with every entry busy, %0d dropped at the queue, %0d answered", busy,
               ROWS, drops, total);
      if (unanswered != int'(drops))
        fail($sformatf("%0d DMMs unanswered in bank %0d, but %0d dropped at the event queue", unanswered, busy, drops));
      for (int row = 0; row < ROWS; row++)
        if (was_written[row])
          expect_reg(ADDR_CONFIG + 20'(bank_path(row, busy)), written[row],
                     "PATH_CONFIG written while marks were posted");
    end

    // Each bank in turn, every entry again held by a reply of an absent
    // path, and DMMs on every third row at a quarter of the bank rate. No
    // event is dropped, and the two rows visited before each pending row
    // have no reply of their own, so every DMM must be answered exactly once.
    for (int busy = 0; busy < NUM_BANKS; busy++) begin
      tx_rotate_bank = busy;
      for (int offset = 0; offset < 3; offset++) begin
        reg_write(ADDR_CLEAR, 32'h1);
        for (int row = 0; row < BANK_ENTRIES; row++) begin
          tx_absent[bank_path(row, busy)] = 1;
          send_one(bank_path(row, busy), row, 4'd2, 8'd0, 100, 40'h0);
        end
        drain_frames();
        wait_core(100);
        for (int row = 0; row < ROWS; row++) answered_before[row] = replies_sent[bank_path(row, busy)];
        for (int row = BANK_ENTRIES; row < ROWS; row++) begin
          if (row % 3 != offset) continue;
          send_one(bank_path(row, busy), row % 8, 4'd2, 8'd0, 100, 40'h0);
          repeat (3) rx_frames.push_back(idle_frame());
        end
        drain_frames();
        wait_core(200);
        expect_reg(ADDR_EVENT_DROPS + 20'(busy), 32'd0, "EVENT_DROPS for DMMs at a quarter of the bank rate");

        // Entries free again
        for (int row = 0; row < BANK_ENTRIES; row++) tx_absent[bank_path(row, busy)] = 0;
        waited = 0;
        do begin
          wait_core(TICK / 2);
          waited += TICK / 2;
          done = 1;
          for (int row = 0; row < ROWS; row++)
            if ((row < BANK_ENTRIES || row % 3 == offset) && replies_sent[bank_path(row, busy)] == answered_before[row])
              done = 0;
        end while (!done && waited < 16 * TICK);
        wait_core(200);
        for (int row = 0; row < ROWS; row++) begin
          path = bank_path(row, busy);
          if ((row < BANK_ENTRIES || row % 3 == offset) && replies_sent[path] != answered_before[row] + 1)
            fail($sformatf("path %0d sent %0d replies for one DMM refused while every entry was held", path,
                           replies_sent[path] - answered_before[row]));
          if (row >= BANK_ENTRIES && row % 3 != offset && replies_sent[path] != answered_before[row])
            fail($sformatf("path %0d sent a reply with no DMM", path));
        end
        $display("review_b: bank %0d, DMMs on rows %0d modulo 3 with every entry busy, all answered after %0d ticks",
                 busy, offset, waited / TICK);
      end
    end
    tx_rotate_bank = -1;

    // In every bank, as many enabled paths absent from the calendar as the
    // bank has entries (stale rows) and one present (row 155); row 160 later
    // receives a DMM
    reg_write(ADDR_CLEAR, 32'h1);
    sent_before = tx_request_count + tx_dmr1_count + tx_dmr2_count;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      tx_paths[bank]     = bank_path(155, bank);
      tx_paths[4 + bank] = bank_path(160, bank);
    end
    first_write = cycle;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int index = 0; index < BANK_ENTRIES; index++)
        reg_write(ADDR_CONFIG + 20'(bank_path(stale_row(index), bank)), 32'h3);
    for (int bank = 0; bank < NUM_BANKS; bank++) reg_write(ADDR_CONFIG + 20'(bank_path(155, bank)), 32'h3);
    enabled = cycle;

    // Until the first release the absent paths hold all of their bank's entries
    while (cycle < enabled + 2 * TICK) wait_core(1);
    sent = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) sent += tx_kind_log[bank_path(155, bank)].size();
    wait_core(TICK);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      expect_reg(ADDR_CONFIG + 20'(bank_path(155, bank)), 32'h0040_0003, "PATH_CONFIG of a path refused an entry");
    while (cycle < first_write + RELEASE - 300) wait_core(64);
    expect_reg(ADDR_MISSED_TX, 32'd0, "MISSED_TX before 65,536 cycles");
    for (int bank = 0; bank < NUM_BANKS; bank++) sent -= tx_kind_log[bank_path(155, bank)].size();
    if (sent != 0) fail("a present path got an entry while the absent paths of its bank held them all");

    // After the release, stale paths keep to the bank's last entry
    while (cycle < enabled + RELEASE + 3 * TICK) wait_core(64);
    expect_reg(ADDR_MISSED_TX, 32'(NUM_BANKS * BANK_ENTRIES), "MISSED_TX after the first release");
    window_start = cycle;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      present[bank]        = tx_kind_log[bank_path(155, bank)].size();
      replies_before[bank] = replies_sent[bank_path(160, bank)];
      send_one(bank_path(160, bank), bank, 4'd2, 8'd0, 100, 40'h0);
    end
    while (cycle < first_write + 2 * RELEASE - 300) wait_core(64);
    window_end = cycle;
    expect_reg(ADDR_MISSED_TX, 32'(NUM_BANKS * BANK_ENTRIES), "MISSED_TX before the stale paths' entries are released");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      present[bank] = tx_kind_log[bank_path(155, bank)].size() - present[bank];
      $display("review_b: bank %0d, %0d requests of a present path in %0d ticks after the release", bank,
               present[bank], (window_end - window_start) / TICK);
      if (present[bank] < (window_end - window_start) / TICK - 2)
        fail($sformatf("present path of bank %0d sent %0d requests in %0d ticks while stale paths were released",
                       bank, present[bank], (window_end - window_start) / TICK));
      if (replies_sent[bank_path(160, bank)] - replies_before[bank] != 1)
        fail($sformatf("no reply for a present path of bank %0d while stale paths were released", bank));
    end

    // One stale path per bank held the last entry and is released again
    while (cycle < enabled + 2 * RELEASE + 6 * TICK) wait_core(64);
    expect_reg(ADDR_MISSED_TX, 32'(NUM_BANKS * BANK_ENTRIES + NUM_BANKS),
               "MISSED_TX after the stale paths' second release");

    // The present paths keep their requests after the second release
    for (int bank = 0; bank < NUM_BANKS; bank++) present[bank] = tx_kind_log[bank_path(155, bank)].size();
    wait_core(4 * TICK);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      present[bank] = tx_kind_log[bank_path(155, bank)].size() - present[bank];
      if (present[bank] < 2)
        fail($sformatf("present path of bank %0d sent %0d requests in 4 ticks after the second release", bank,
                       present[bank]));
    end

    // Each bank in turn with its stale paths back on the calendar: they take
    // the last entry one after another, and each completion clears the
    // path's mark
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      tx_rotate_bank = bank;
      for (int index = 0; index < BANK_ENTRIES; index++)
        stale_before[index] = tx_kind_log[bank_path(stale_row(index), bank)].size();
      waited = 0;
      do begin
        wait_core(TICK / 4);
        waited += TICK / 4;
        done = 1;
        for (int index = 0; index < BANK_ENTRIES; index++)
          if (tx_kind_log[bank_path(stale_row(index), bank)].size() == stale_before[index]) done = 0;
      end while (!done && waited < 8 * TICK);
      for (int index = 0; index < BANK_ENTRIES; index++)
        if (tx_kind_log[bank_path(stale_row(index), bank)].size() == stale_before[index])
          fail($sformatf("stale path %0d sent no request in 8 ticks back on the calendar",
                         bank_path(stale_row(index), bank)));
      for (int index = 0; index < BANK_ENTRIES; index++)
        reg_write(ADDR_CONFIG + 20'(bank_path(stale_row(index), bank)), 32'h0);
      reg_write(ADDR_CONFIG + 20'(bank_path(155, bank)), 32'h0);
      wait_core(TICK + 100);

      // Every entry taken by a reply of an absent path and the lower half
      // freed: the paths that were stale are answered in the freed entries
      // while the last entry stays held
      for (int index = 0; index < BANK_ENTRIES; index++) begin
        tx_absent[bank_path(240 + index, bank)] = 1;
        send_one(bank_path(240 + index, bank), index, 4'd2, 8'd0, 100, 40'h0);
      end
      drain_frames();
      wait_core(100);
      for (int index = 0; index < BANK_ENTRIES / 2; index++) tx_absent[bank_path(240 + index, bank)] = 0;
      for (int index = 0; index < BANK_ENTRIES; index++) begin
        stale_before[index] = replies_sent[bank_path(stale_row(index), bank)];
        send_one(bank_path(stale_row(index), bank), index, 4'd2, 8'd0, 100, 40'h0);
        rx_frames.push_back(idle_frame());
      end
      drain_frames();
      waited = 0;
      do begin
        wait_core(TICK / 4);
        waited += TICK / 4;
        done = 1;
        for (int index = 0; index < BANK_ENTRIES; index++)
          if (replies_sent[bank_path(stale_row(index), bank)] == stale_before[index]) done = 0;
      end while (!done && waited < 6 * TICK);
      for (int index = 0; index < BANK_ENTRIES; index++)
        if (replies_sent[bank_path(stale_row(index), bank)] != stale_before[index] + 1)
          fail($sformatf("path %0d, no longer stale, sent %0d replies in 6 ticks for one DMM with entries free",
                         bank_path(stale_row(index), bank),
                         replies_sent[bank_path(stale_row(index), bank)] - stale_before[index]));

      // The remaining holders leave
      for (int index = BANK_ENTRIES / 2; index < BANK_ENTRIES; index++) tx_absent[bank_path(240 + index, bank)] = 0;
      waited = 0;
      do begin
        wait_core(TICK / 4);
        waited += TICK / 4;
        done = 1;
        for (int index = 0; index < BANK_ENTRIES; index++)
          if (replies_sent[bank_path(240 + index, bank)] == 0) done = 0;
      end while (!done && waited < 2 * TICK);
      if (!done) fail($sformatf("replies held in the entries of bank %0d not sent once their paths returned", bank));
    end
    tx_rotate_bank = -1;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < BANK_ENTRIES; index++)
        reg_write(ADDR_CONFIG + 20'(bank_path(stale_row(index), bank)), 32'h0);
      reg_write(ADDR_CONFIG + 20'(bank_path(155, bank)), 32'h0);
    end
    expect_reg(ADDR_SENT, 32'(tx_request_count + tx_dmr1_count + tx_dmr2_count - sent_before),
               "OAM_SENT against the blocks inserted since the counters were cleared");
  endtask

  // ==========================================================================
  // Reply behind the path's waiting request
  // ==========================================================================
  // The waiting path asks for a 1DM at every visit of its row and has an idle
  // only in cycles 0, 3, 6 and 9 of every 700, so each request waits in its
  // entry for up to 700 cycles. A DMM whose reply is allocated in that wait
  // is refused, and the reply must follow the request within two ticks.
  task automatic run_reply_wait();
    logic [9:0]  waiter;
    longint      applied, first_request, ready, idle, earliest, latest, arrival, request_out, reply_out, deadline;
    int          latency, start, visit, answered, misses, voids, trials, first_reply;
    string       head;
    calibrate();
    track = 1;
    reg_write(ADDR_CLEAR, 32'h1);
    traffic_mode = 4;
    answered     = 0;
    misses       = 0;
    voids        = 0;
    trials       = 12;
    for (int trial = 0; trial < trials; trial++) begin
      waiter            = bank_path(40 + 17 * trial, trial % NUM_BANKS);
      sparse_path       = int'(waiter);
      sparse_position   = random_below(8);
      sparse_every_word = 1;

      // Reply latency with an idle in every word
      start = tx_kind_log[waiter].size();
      applied_cycles.delete();
      send_one(waiter, random_below(8), 4'd2, 8'd0, 200, 40'h0);
      rx_frames[rx_frames.size() - 1].log_apply = 1;
      drain_frames();
      for (int waited = 0; waited < 400 && tx_kind_log[waiter].size() < start + 2; waited++) wait_core(1);
      if (tx_kind_log[waiter].size() != start + 2 || tx_kind_log[waiter][start] != 3)
        fail($sformatf("path %0d sent %0d blocks for a DMM with an idle in every word, expected DMR-1 and DMR-2",
                       waiter, tx_kind_log[waiter].size() - start));
      latency = int'(tx_cycle_log[waiter][start] - applied_cycles[0]);

      // Phase of the row's visits, from the first request with an idle in every word
      start = tx_kind_log[waiter].size();
      reg_write(ADDR_CONFIG + 20'(waiter), 32'h3);
      for (int waited = 0; waited < 2 * TICK && tx_kind_log[waiter].size() == start; waited++) wait_core(1);
      if (tx_kind_log[waiter].size() == start || tx_kind_log[waiter][start] != 1)
        fail($sformatf("path %0d sent no 1DM within two ticks of its enable", waiter));
      first_request     = tx_cycle_log[waiter][start];
      sparse_every_word = 0;

      // First visit after two ticks whose request waits 100 cycles or more
      visit = 3;
      do begin
        ready = first_request - TX_LATENCY + 64'(TICK) * visit;
        idle  = ready;
        while (!sparse_idle(idle)) idle++;
        visit++;
      end while (idle - ready < 100);

      // DMM at a random moment of the wait, with its reply entry due 30
      // cycles after the request's or later and 20 cycles before the idle
      earliest = ready + 30 - (latency - TX_LATENCY);
      latest   = idle - 20 - (latency - TX_LATENCY);
      arrival  = earliest + random_below(int'(latest - earliest + 1));
      while (cycle < arrival) wait_core(1);
      start = tx_kind_log[waiter].size();
      applied_cycles.delete();
      send_one(waiter, random_below(8), 4'd2, 8'd0, 200 + random_below(300), 40'h0);
      rx_frames[rx_frames.size() - 1].log_apply = 1;
      drain_frames();
      applied = applied_cycles[0];
      head    = $sformatf("reply_wait: trial %0d, path %0d, DMM %0d cycles into the wait", trial, waiter,
                          applied + latency - TX_LATENCY - ready);

      // The waiting request leaves first, at its idle. A pool reply granted
      // in the cycle of the visit refuses the request, since the bank gets one
      // grant a cycle and the context bank wins, and such a trial is void.
      while (cycle < idle + TX_LATENCY + 2) wait_core(1);
      if (tx_kind_log[waiter].size() == start || tx_kind_log[waiter][start] != 1 ||
          tx_cycle_log[waiter][start] != idle + TX_LATENCY) begin
        $display("%s, void: the request did not wait for the idle of cycle %0d (next block type %0d at cycle %0d)", head,
                 idle, tx_kind_log[waiter].size() > start ? tx_kind_log[waiter][start] : 0,
                 tx_kind_log[waiter].size() > start ? tx_cycle_log[waiter][start] - TX_LATENCY : 0);
        voids++;
      end else begin
        request_out = tx_cycle_log[waiter][start];
        deadline    = request_out + 2 * TICK;
        first_reply = -1;
        do begin
          wait_core(16);
          for (int index = start + 1; index < tx_kind_log[waiter].size() && first_reply < 0; index++)
            if (tx_kind_log[waiter][index] == 3) first_reply = index;
        end while (cycle <= deadline + 16 && !(first_reply >= 0 && tx_kind_log[waiter].size() > first_reply + 1));
        reply_out = first_reply >= 0 ? tx_cycle_log[waiter][first_reply] : -1;
        if (first_reply >= 0 && tx_kind_log[waiter].size() > first_reply + 1 &&
            tx_kind_log[waiter][first_reply + 1] == 4 && tx_cycle_log[waiter][first_reply + 1] <= deadline) begin
          answered++;
          $display("%s: DMR-1 and DMR-2 %0d and %0d cycles after the request", head, reply_out - request_out,
                   tx_cycle_log[waiter][first_reply + 1] - request_out);
        end else begin
          misses++;
          $display("%s: %0d blocks in two ticks after the request, no whole reply", head,
                   tx_kind_log[waiter].size() - start - 1);
        end
      end

      // Path disabled with an idle in every word: the reply leaves
      reg_write(ADDR_CONFIG + 20'(waiter), 32'h0);
      sparse_every_word = 1;
      for (int waited = 0; waited < 3 * TICK && (replies_sent[waiter] < 2 || dmr1_open[waiter]); waited++)
        wait_core(1);
      if (replies_sent[waiter] != 2 || dmr1_open[waiter])
        fail($sformatf("path %0d sent %0d replies for 2 DMMs in three ticks after its PATH_CONFIG was written 0",
                       waiter, replies_sent[waiter]));
      wait_core(TICK + 100);
      sparse_path = -1;
    end
    traffic_mode = 0;
    $display("reply_wait: %0d of %0d DMMs that met the path's waiting request answered within two ticks, %0d trials void",
             answered, answered + misses, voids);
    if (voids > trials / 3) fail($sformatf("%0d of %0d trials void, the request did not wait for its idle", voids, trials));
    if (misses > 0)
      fail($sformatf("%0d of %0d DMMs that met the path's waiting request %s", misses, answered + misses,
                     "got no whole DMR-1 and DMR-2 within two ticks after the request left"));
  endtask

  // ==========================================================================
  // Statistics against the reference model
  // ==========================================================================
  task automatic run_model();
    int          file, code, line_number, mismatches, negatives, one_way;
    string       line, op;
    longint      path, tag, t41, t32, expect_result, expect_delay, expect_variation;
    longint      expect_min, expect_max, expect_last, expect_sum, expect_count, raw;
    logic [31:0] stats [6];
    logic [63:0] record;
    int          earlier, checkpoints;
    calibrate();
    result_strict = 0;
    reg_write(ADDR_CLEAR, 32'h1);
    file = $fopen("tests/cases/stats_case.txt", "r");
    if (file == 0) fail("cannot open tests/cases/stats_case.txt");
    line_number = 0;
    mismatches  = 0;
    negatives   = 0;
    one_way     = 0;
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0) break;
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      code = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d", op, path, tag, t41, t32, expect_result,
                     expect_delay, expect_variation, expect_min, expect_max, expect_last, expect_sum, expect_count);
      if (code != 13) fail($sformatf("stats_case.txt line %0d has %0d fields, expected 13", line_number, code));
      earlier = path_records[path].size();

      // The line's messages, and on path 5 a 1DM after them
      if (op == "R" || op == "D1") send_one(10'(path), 0, 4'd3, 8'(tag), t41, 40'h0);
      if (op == "R") rx_frames.push_back(idle_frame());
      if (op == "R" || op == "D2") send_one(10'(path), 3, 4'd4, 8'(tag), 0, 40'(t32));
      if (path == 5) send_one(10'(path), 6, 4'd1, 8'd0, 7000 + line_number, 40'h0);
      drain_frames();
      if (op == "D2" && expect_result == 0) mismatches++;

      // Records
      wait_records(10'(path), earlier + int'(expect_result) + (path == 5 ? 1 : 0), 400);
      wait_core(20);
      if (path_records[path].size() != earlier + int'(expect_result) + (path == 5 ? 1 : 0))
        fail($sformatf("stats_case.txt line %0d: %0d records for path %0d, expected %0d", line_number,
                       path_records[path].size() - earlier, path, expect_result + (path == 5 ? 1 : 0)));
      if (expect_result != 0) begin
        record = path_records[path][earlier];
        raw    = (t41 > 536870911 ? 536870911 : (t41 < -536870911 ? -536870911 : t41)) - t32;
        if (record[63:60] != 4'd1 || record[59:50] != 10'(path) ||
            longint'($signed(record[23:0])) != expect_delay ||
            longint'($signed(record[47:24])) != expect_variation ||
            record[49] != (expect_delay < 0) || record[48] != (raw > 8388607 || raw < -8388607))
          fail($sformatf("stats_case.txt line %0d: record %h, expected two-way path %0d delay %0d variation %0d",
                         line_number, record, path, expect_delay, expect_variation));
        if (expect_delay < 0) negatives++;
      end
      if (path == 5) begin
        record = path_records[path][path_records[path].size() - 1];
        if (record[63:60] != 4'd2 || longint'($signed(record[23:0])) != 7000 + line_number || record[47:24] != 0)
          fail($sformatf("stats_case.txt line %0d: 1DM record %h, expected one-way delay %0d", line_number, record,
                         7000 + line_number));
        one_way++;
      end

      // Statistics row
      stats[0] = 32'(expect_min);
      stats[1] = 32'(expect_max);
      stats[2] = 32'(expect_last);
      stats[3] = 32'(expect_sum);
      stats[4] = 32'(expect_sum >>> 32);
      stats[5] = 32'(expect_count);
      expect_stats(10'(path), stats, $sformatf("stats_case.txt line %0d", line_number));
    end
    $fclose(file);
    expect_reg(ADDR_TAG_MISMATCH, 32'(mismatches), "TAG_MISMATCHES over the case file");
    expect_reg(ADDR_NEG_DELAYS, 32'(negatives), "NEG_DELAYS over the case file");
    $display("model: %0d case lines, %0d tag mismatches, %0d negative delays, %0d 1DMs mixed in", line_number,
             mismatches, negatives, one_way);

    // Count saturation: pairs up to each checkpoint, then the row and the last record
    file = $fopen("tests/cases/count_case.txt", "r");
    if (file == 0) fail("cannot open tests/cases/count_case.txt");
    count_issued = 0;
    count_target = 0;
    checkpoints  = 0;
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      if (line.substr(0, 4) == "path ") begin
        code       = $sscanf(line, "path %d", path);
        count_path = 10'(path);
        continue;
      end
      code = $sscanf(line, "after %d %d %d %d %d %d %d %d", count_target, expect_min, expect_max, expect_last,
                     expect_sum, expect_count, expect_delay, expect_variation);
      if (code != 8) fail($sformatf("count_case.txt line \"%s\" has %0d fields, expected 8", line, code));
      count_start  = cycle + 1;
      traffic_mode = 3;
      while (count_issued < count_target) wait_core(64);
      traffic_mode = 0;
      drain_frames();
      wait_records(count_path, int'(count_target), 400);
      record = path_records[count_path][count_target - 1];
      if (longint'($signed(record[23:0])) != expect_delay || longint'($signed(record[47:24])) != expect_variation)
        fail($sformatf("count_case.txt after %0d pairs: record %h, expected delay %0d variation %0d", count_target,
                       record, expect_delay, expect_variation));
      stats[0] = 32'(expect_min);
      stats[1] = 32'(expect_max);
      stats[2] = 32'(expect_last);
      stats[3] = 32'(expect_sum);
      stats[4] = 32'(expect_sum >>> 32);
      stats[5] = 32'(expect_count);
      expect_stats(count_path, stats, $sformatf("count_case.txt after %0d pairs", count_target));
      checkpoints++;
    end
    $fclose(file);
    if (checkpoints == 0) fail("count_case.txt holds no checkpoint");
    for (longint index = 0; index < count_target; index++) if (count_delay(index) < 0) negatives++;
    expect_reg(ADDR_NEG_DELAYS, 32'(negatives), "NEG_DELAYS after the count saturation case");
    expect_reg(ADDR_TAG_MISMATCH, 32'(mismatches), "TAG_MISMATCHES after the count saturation case");
    $display("model: %0d pairs on path %0d, %0d checkpoints at count saturation", count_target, count_path,
             checkpoints);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  always @(negedge core_clk)
    if (cycle > watchdog_cycles) fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));

  always @(negedge ring_clk) begin
    if (rst_ring_n === 1'b1 && ring_out_valid === 1'b1 && ring_out_data[55:52] == OP_READ && ring_out_data[63:56] == 8'hFF)
      fail("request wrapped hop count");
  end

  // Bench settings of a fresh run, also taken between the two tests of one run
  task automatic bench_defaults();
    tod_count         = 0;
    tod_every         = 4;
    tod_drive         = 1;
    tod_single        = 0;
    tod_stretch       = 0.0;
    tod_offset_ninths = 0;
    tod_valid         = 0;
    tod_time          = '0;
    calibrated        = 0;
    core_offset       = 0;
    test_mode         = 0;
    scan_en           = 0;
    scan_in           = '0;
    ring_in_data      = '0;
    ring_in_valid     = 0;
    result_ready      = 0;
    result_hold       = 0;
    result_strict     = 0;
    result_tolerance  = 4;
    result_count      = 0;
    held_valid        = 0;
    half_reset_window = 0;
    traffic_mode      = 0;
    count_issued      = 0;
    count_target      = 0;
    offered_events    = 0;
    offered_dmm       = 0;
    track             = 0;
    stream_check      = 1;
    shift_mode        = 0;
    tx_plain_from     = 0;
    tx_plain_until    = 0;
    tx_rotate_bank    = -1;
    sparse_path       = -1;
    sparse_position   = 0;
    sparse_every_word = 0;
    rx_latency        = -1;
    tx_latency        = -1;
    rx_marker_pending = 0;
    tx_marker_pending = 0;
    tx_dmr1_count     = 0;
    tx_dmr2_count     = 0;
    tx_request_count  = 0;
    for (int p = 0; p < 8; p++) tx_paths[p] = 10'(900 + p);
    for (int path = 0; path < 1024; path++) begin
      reply_tag[path]    = 0;
      dmr1_open[path]    = 0;
      replies_sent[path] = 0;
      tx_absent[path]    = 0;
    end
  endtask

  initial begin
    cycle             = 0;
    failed            = 0;
    watchdog_cycles   = 60000;
    bench_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    case (test_name)
      "review_a":   watchdog_cycles = 320000;
      "review_b":   watchdog_cycles = 260000;
      "tod":        watchdog_cycles = 140000;
      "model":      watchdog_cycles = 450000;
      default:      watchdog_cycles = 60000;
    endcase

    power_up();
    case (test_name)
      "workload":   run_workload();
      "ring":       run_ring();
      "queue":      run_queue();
      "results":    run_results();
      "reset_core": run_reset_core();
      "reset_half": run_reset_half();
      "reset_tod":  run_reset_tod();
      "reset_ring": run_reset_ring();
      "review_b":   run_review_b();
      "model":      run_model();

      // Sign-off allows twelve runs, so two of them carry a second test
      "tod": begin
        run_tod();
        bench_defaults();
        power_up();
        run_tod_align();
      end
      "review_a": begin
        run_review_a();
        bench_defaults();
        power_up();
        run_reply_wait();
      end
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    if (test_name != "workload") $display("FIGURE banks %0d", NUM_BANKS);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
