// ============================================================================
// skinkor_oam_tb.sv  Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module skinkor_oam_tb;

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

  skinkor_oam dut (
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
  localparam int          RX_LATENCY   = 3;
  localparam int          TX_LATENCY   = 4;
  localparam int          HISTORY      = 16;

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
  localparam logic [19:0] ADDR_RECEIVED    = 20'h0001A;
  localparam logic [19:0] ADDR_SENT        = 20'h0001B;
  localparam logic [19:0] ADDR_CONFIG      = 20'h01000;
  localparam logic [19:0] ADDR_STATS       = 20'h02000;

  // Time base, in ninths of a nanosecond (4660 s plus 0.99999 s)
  localparam longint BASE_NINTHS = (64'd4660 * 64'd1000000000 + 64'd999990000) * 64'd9;

  // ==========================================================================
  // State
  // ==========================================================================
  string   test_name;
  real     period_ns;
  longint  cycle;
  longint  tod_offset_ninths;
  int      tod_count;
  bit      tod_drive;

  // Traffic modes: 0 idles, 1 workload
  int      traffic_mode;
  longint  traffic_start;
  longint  offered_events;
  longint  offered_dmm;
  bit      track;

  // Stream history for the output checks
  logic [527:0] rx_hist_block [HISTORY];
  logic [79:0]  rx_hist_path  [HISTORY];
  logic [7:0]   rx_hist_valid [HISTORY];
  logic [527:0] tx_hist_block [HISTORY];
  logic [79:0]  tx_hist_path  [HISTORY];
  logic [7:0]   tx_hist_valid [HISTORY];
  bit           stream_check;
  longint       tx_plain_until;

  // Default Tx in paths, one per position
  logic [9:0]   tx_paths [8];

  // Injected Rx frames
  typedef struct {
    logic [527:0] block;
    logic [79:0]  path;
    logic [7:0]   valid;
    int           stamp_mode [8];  // 0 as is, 1 value = stamp, 2 value[39:0] = stamp
    longint       stamp_delta [8]; // ns before the applied cycle
  } frame_t;
  frame_t       rx_frames [$];

  // Markers for the latency figures
  logic [65:0]  rx_marker, tx_marker;
  longint       rx_marker_cycle, tx_marker_cycle;
  longint       rx_latency, tx_latency;
  bit           rx_marker_pending, tx_marker_pending;

  // Reply tracking per path
  longint       dmm_t1    [1024][$];
  longint       dmm_cycle [1024][$];
  int           dmm_pos   [1024][$];
  int           reply_tag [1024];
  bit           dmr1_open [1024];
  int           dmr1_tag  [1024];
  longint       dmr1_delta[1024];
  longint       tx_dmr1_count, tx_dmr2_count, tx_request_count;

  // Result tracking
  int           expect_two [1024][$];
  int           expect_one [1024][$];
  longint       result_count;
  bit           result_hold;
  bit           result_strict;
  logic [63:0]  result_log [$];
  logic [63:0]  held_data;
  bit           held_valid;

  // Ring monitor
  bit           ring_reset_window;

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

  // {seconds[15:0], ns[31:0]} of a time in ninths, truncated
  function automatic logic [47:0] stamp48(input longint ninths);
    longint total_ns, seconds, nanoseconds;
    total_ns    = ninths / 9;
    seconds     = total_ns / 1000000000;
    nanoseconds = total_ns % 1000000000;
    return {seconds[15:0], nanoseconds[31:0]};
  endfunction

  function automatic logic [79:0] time80(input longint ninths);
    longint total_ns, seconds, nanoseconds;
    total_ns    = ninths / 9;
    seconds     = total_ns / 1000000000;
    nanoseconds = total_ns % 1000000000;
    return {seconds[47:0], nanoseconds[31:0]};
  endfunction

  function automatic longint abs_value(input longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, cycle, $realtime);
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

  initial begin
    tod_clk = 1'b0;
    forever #1.6 tod_clk = ~tod_clk;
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
  always @(negedge tod_clk) begin
    tod_count <= tod_count + 1;
    tod_valid <= tod_drive && (tod_count % 4 == 0);
    tod_time  <= time80(now_ninths() + tod_offset_ninths);
  end

  // ==========================================================================
  // Stream driver and checker
  // ==========================================================================
  function automatic logic [9:0] bank_path(input int row, input int bank);
    return 10'(row * 4 + bank);
  endfunction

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

  task automatic check_tx_reply(input int p, input logic [65:0] block, input logic [9:0] path);
    logic [3:0]  kind;
    logic [7:0]  tag;
    longint      exact_ninths, got;
    bit          found;
    kind = block[13:10];
    tag  = block[65:58];
    if (kind == 4'd1 || kind == 4'd2) begin
      tx_request_count++;
      return;
    end
    if (kind == 4'd3) begin
      tx_dmr1_count++;
      if (!track) return;
      if (dmr1_open[path]) fail($sformatf("Tx DMR-1 on path %0d before the DMR-2 of the last reply", path));
      found = 0;
      while (dmm_t1[path].size() > 0 && !found) begin
        if (dmm_t1[path][0][39:0] == block[57:18]) begin
          found = 1;
          exact_ninths = (cycle - dmm_cycle[path][0]) * 8 + (p - dmm_pos[path][0]);
        end
        void'(dmm_t1[path].pop_front());
        void'(dmm_cycle[path].pop_front());
        void'(dmm_pos[path].pop_front());
      end
      if (!found) fail($sformatf("Tx DMR-1 on path %0d echoes T1 %h of no DMM received", path, block[57:18]));
      if (tag != 8'(reply_tag[path] + 1))
        fail($sformatf("Tx DMR-1 on path %0d tag %0d, expected reply count %0d", path, tag, 8'(reply_tag[path] + 1)));
      reply_tag[path]  = tag;
      dmr1_open[path]  = 1;
      dmr1_tag[path]   = tag;
      dmr1_delta[path] = exact_ninths;
    end else begin
      tx_dmr2_count++;
      if (!track) return;
      if (!dmr1_open[path]) fail($sformatf("Tx DMR-2 on path %0d without a DMR-1", path));
      if (tag != 8'(dmr1_tag[path]))
        fail($sformatf("Tx DMR-2 on path %0d tag %0d, DMR-1 had %0d", path, tag, dmr1_tag[path]));
      got = longint'($signed(block[57:18]));
      if (abs_value(got * 9 - dmr1_delta[path]) > 9)
        fail($sformatf("Tx DMR-2 on path %0d T3-T2 %0d ns, expected %0.2f ns within 1 ns", path, got,
                       real'(dmr1_delta[path]) / 9.0));
      dmr1_open[path] = 0;
    end
  endtask

  task automatic check_tx();
    int     slot;
    logic [65:0] sent, seen;
    logic [9:0]  path;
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
      if (cycle < tx_plain_until)
        fail($sformatf("Tx out position %0d carries OAM block %h before the sweep ended", p, seen));
      check_tx_reply(p, seen, path);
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

  // Workload events: banks 0 and 1 in even cycles, 2 and 3 in odd cycles
  task automatic workload_rx(inout logic [527:0] block, inout logic [79:0] path);
    int          pos [2];
    int          bank, event_index, kind, group, row;
    logic [9:0]  event_path;
    logic [47:0] value;
    longint      delta;
    pos[0] = int'((cycle >> 1) % 8);
    pos[1] = int'((pos[0] + 1 + (cycle >> 4) % 7) % 8);
    for (int slot = 0; slot < 2; slot++) begin
      bank        = int'(cycle % 2) * 2 + slot;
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
            dmm_t1[event_path].push_back(longint'(value));
            dmm_cycle[event_path].push_back(cycle);
            dmm_pos[event_path].push_back(pos[slot]);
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

  always @(negedge core_clk) begin
    logic [527:0] block;
    logic [79:0]  path;
    logic [7:0]   valid;
    logic [527:0] tx_block;
    logic [79:0]  tx_path;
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
      for (int p = 0; p < 8; p++) begin
        if (frame.stamp_mode[p] == 1)
          block[66*p + 18 +: 48] = stamp48(now_ninths() - 64'd9 * frame.stamp_delta[p]);
        else if (frame.stamp_mode[p] == 2)
          begin
          logic [47:0] stamp;
          stamp = stamp48(now_ninths() - 64'd9 * frame.stamp_delta[p]);
          block[66*p + 18 +: 40] = stamp[39:0];
        end
      end
    end else if (traffic_mode == 1) begin
      workload_rx(block, path);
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

    // Tx in
    for (int p = 0; p < 8; p++) begin
      tx_block[66*p +: 66] = IDLE_BLOCK;
      tx_path[10*p +: 10]  = tx_paths[p];
    end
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
    rx_in_block <= block;
    rx_in_path  <= path;
    rx_in_valid <= valid;
    tx_in_block <= tx_block;
    tx_in_path  <= tx_path;
    tx_in_valid <= 8'hFF;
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
    if (record[63:60] != 4'd1 && record[63:60] != 4'd2)
      fail($sformatf("result record type %0d, expected 1 or 2 (record %h)", record[63:60], record));
    if (!result_strict) return;
    found = 0;
    if (record[63:60] == 4'd1) begin
      while (expect_two[path].size() > 0 && !found) begin
        if (abs_value(longint'(delay - expect_two[path][0])) <= 4) found = 1;
        void'(expect_two[path].pop_front());
      end
    end else begin
      if (record[47:24] != 24'd0) fail($sformatf("one-way record with variation %h", record[47:24]));
      while (expect_one[path].size() > 0 && !found) begin
        if (abs_value(longint'(delay - expect_one[path][0])) <= 4) found = 1;
        void'(expect_one[path].pop_front());
      end
    end
    if (!found)
      fail($sformatf("result record %h (type %0d, path %0d, delay %0d) matches no message sent", record,
                     record[63:60], path, delay));
    if (record[49] != (delay < 0)) fail($sformatf("result record %h below-zero bit wrong", record));
  endtask

  always @(negedge half_clk) begin
    bit ready;
    ready = !result_hold;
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
  endtask

  task automatic expect_reg(input logic [19:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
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
    wait_ready();
  endtask

  // Rx frame of idles with OAM messages at chosen positions
  function automatic frame_t idle_frame();
    frame_t frame;
    for (int p = 0; p < 8; p++) begin
      frame.block[66*p +: 66] = IDLE_BLOCK;
      frame.path[10*p +: 10]  = 10'(800 + p);
      frame.stamp_mode[p]     = 0;
      frame.stamp_delta[p]    = 0;
    end
    frame.valid = 8'hFF;
    return frame;
  endfunction

  task automatic put_message(inout frame_t frame, input int p, input logic [9:0] path, input logic [3:0] kind,
                             input logic [7:0] tag, input longint delta, input logic [39:0] raw);
    frame.path[10*p +: 10] = path;
    case (kind)
      4'd1, 4'd2: begin
        frame.block[66*p +: 66] = oam_block(kind, 48'h0);
        frame.stamp_mode[p]     = 1;
        frame.stamp_delta[p]    = delta;
      end
      4'd3: begin
        frame.block[66*p +: 66] = oam_block(kind, {tag, 40'h0});
        frame.stamp_mode[p]     = 2;
        frame.stamp_delta[p]    = delta;
      end
      default: frame.block[66*p +: 66] = oam_block(kind, {tag, raw});
    endcase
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

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    logic [31:0] drops;
    longint      total_drops, accepted, cycles;
    for (int p = 0; p < 8; p++) tx_paths[p] = bank_path(1 + p / 4, p % 4);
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
    for (int bank = 0; bank < 4; bank++) begin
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
    $display("FIGURE banks 4");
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
    expect_reg(ADDR_STATUS, 32'h2, "STATUS after start");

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
  endtask

  task automatic run_queue();
    frame_t      frame;
    logic [31:0] drops, received, count, minimum, maximum, other;
    longint      offered;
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
      if (other != 0) fail($sformatf("EVENT_DROPS bank %0d is %0d, no event offered", bank, other));
    end
    $display("queue: %0d offered, %0d dropped, %0d received", offered, drops, received);

    // Back-to-back pairs on one path
    result_strict = 1;
    for (int pair = 0; pair < 10; pair++) send_pair(bank_path(50, 2), 8'(pair + 1), 900 + 37 * pair, 100 + pair);
    drain_frames();
    wait_core(200);
    reg_read(ADDR_STATS + 20'(bank_path(50, 2)) * 8 + 5, count);
    reg_read(ADDR_STATS + 20'(bank_path(50, 2)) * 8 + 0, minimum);
    reg_read(ADDR_STATS + 20'(bank_path(50, 2)) * 8 + 1, maximum);
    if (count != 10) fail($sformatf("PATH_STATS count %0d after 10 pairs", count));
    if ($signed(minimum) > $signed(maximum)) fail($sformatf("PATH_STATS minimum %0d above maximum %0d", minimum, maximum));
    if (abs_value(longint'($signed(minimum)) - 800) > 4 || abs_value(longint'($signed(maximum)) - (900 + 37 * 9 - 109)) > 4)
      fail($sformatf("PATH_STATS minimum %0d, maximum %0d, expected about 800 and %0d", $signed(minimum),
                     $signed(maximum), 900 + 37 * 9 - 109));
    if (result_count != 10) fail($sformatf("%0d result records for 10 pairs", result_count));
    reg_read(ADDR_EVENT_DROPS + 20'd2, drops);
    if (drops != 0) fail($sformatf("EVENT_DROPS bank 2 is %0d for pairs at the bank rate", drops));
  endtask

  task automatic run_results();
    int count;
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
    count = 0;
  endtask

  task automatic run_reset_core();
    logic [63:0] response;
    logic [31:0] data;
    frame_t      frame;

    // Traffic before the reset, with one tag mismatch counted
    reg_write(ADDR_CONFIG + 20'd77, 32'h0000_0042);
    frame = idle_frame();
    put_message(frame, 2, bank_path(70, 3), 4'd4, 8'd9, 0, 40'd10);
    rx_frames.push_back(frame);
    drain_frames();
    wait_core(50);
    expect_reg(ADDR_TAG_MISMATCH, 32'd1, "TAG_MISMATCHES before the core reset");
    for (int burst = 0; burst < 400; burst++) begin
      frame = idle_frame();
      put_message(frame, burst % 8, bank_path(71, burst % 4), 4'd3, 8'(burst), 500, 40'h0);
      rx_frames.push_back(frame);
    end
    wait_core(40);

    // Core reset in mid traffic
    @(negedge core_clk) rst_core_n = 0;
    tx_plain_until = cycle + 1000000;
    wait_core(20);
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
    for (int path = 0; path < 1024; path++) reply_tag[path] = 0;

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
  endtask

  task automatic run_reset_ring();
    logic [63:0] response;
    logic [31:0] received_before, received_after;
    frame_t      frame;
    reg_write(ADDR_CONFIG + 20'd300, 32'h0001_2340);
    for (int burst = 0; burst < 300; burst++) begin
      frame = idle_frame();
      put_message(frame, burst % 8, bank_path(90, burst % 4), 4'd3, 8'(burst), 500, 40'h0);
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
    drain_frames();
    wait_core(40);
    reg_read(ADDR_RECEIVED, received_after);
    if (received_after < received_before) fail("OAM_RECEIVED lost over the ring reset");
    expect_reg(ADDR_ID, 32'h534B4F41, "ID after the ring reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    #200000;
    fail("watchdog");
  end

  always @(negedge ring_clk) begin
    if (rst_ring_n === 1'b1 && ring_out_valid === 1'b1 && ring_out_data[55:52] == OP_READ && ring_out_data[63:56] == 8'hFF)
      fail("request wrapped hop count");
  end

  initial begin
    cycle             = 0;
    tod_count         = 0;
    tod_drive         = 1;
    tod_offset_ninths = 0;
    tod_valid         = 0;
    tod_time          = '0;
    test_mode         = 0;
    scan_en           = 0;
    scan_in           = '0;
    ring_in_data      = '0;
    ring_in_valid     = 0;
    result_ready      = 0;
    result_hold       = 0;
    result_strict     = 0;
    result_count      = 0;
    held_valid        = 0;
    traffic_mode      = 0;
    offered_events    = 0;
    offered_dmm       = 0;
    track             = 0;
    stream_check      = 1;
    tx_plain_until    = 0;
    rx_latency        = -1;
    tx_latency        = -1;
    rx_marker_pending = 0;
    tx_marker_pending = 0;
    tx_dmr1_count     = 0;
    tx_dmr2_count     = 0;
    tx_request_count  = 0;
    for (int p = 0; p < 8; p++) tx_paths[p] = 10'(900 + p);
    for (int path = 0; path < 1024; path++) begin
      reply_tag[path] = 0;
      dmr1_open[path] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    power_up();
    case (test_name)
      "workload":   run_workload();
      "ring":       run_ring();
      "queue":      run_queue();
      "results":    run_results();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
