// ============================================================================
// queue_compare_tb.sv  Event queue beside the frozen crossbar queue
// ============================================================================
// Random words with the bank offsets and counts that the extractor gives
// (each valid lane's offset is the number of valid lanes below it), random
// pops, and every output of the two queues compared in every cycle.
module queue_compare_tb;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [7:0]   lane_valid;
  logic [23:0]  lane_offset;
  logic [3:0]   lane_count;
  logic [15:0]  ev_kind;
  logic [79:0]  ev_path;
  logic [319:0] ev_a;
  logic [319:0] ev_b;
  logic         q_pop;
  logic [142:0] dut_out;
  logic [142:0] ref_out;
  integer       cycles;
  integer       errors = 0;
  integer       count;

  event_queue #(.NUM_BANKS(2)) dut (
    .clk(clk), .rst(rst), .test_enable(1'b0), .lane_valid(lane_valid), .lane_offset(lane_offset),
    .lane_count(lane_count), .ev_kind(ev_kind), .ev_path(ev_path), .ev_a(ev_a), .ev_b(ev_b),
    .q_valid(dut_out[0]), .q_kind(dut_out[2:1]), .q_row(dut_out[11:3]), .q_tag(dut_out[19:12]),
    .q_a(dut_out[59:20]), .q_b(dut_out[99:60]), .q_pop(q_pop), .drop_count(dut_out[103:100]));

  event_queue_crossbar #(.NUM_BANKS(2)) reference (
    .clk(clk), .rst(rst), .test_enable(1'b0), .lane_valid(lane_valid), .lane_offset(lane_offset),
    .lane_count(lane_count), .ev_kind(ev_kind), .ev_path(ev_path), .ev_a(ev_a), .ev_b(ev_b),
    .q_valid(ref_out[0]), .q_kind(ref_out[2:1]), .q_row(ref_out[11:3]), .q_tag(ref_out[19:12]),
    .q_a(ref_out[59:20]), .q_b(ref_out[99:60]), .q_pop(q_pop), .drop_count(ref_out[103:100]));

  assign dut_out[142:104] = '0;
  assign ref_out[142:104] = '0;

  always #1 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 50000;
    lane_valid = '0; lane_offset = '0; lane_count = '0; ev_kind = '0; ev_path = '0;
    ev_a = '0; ev_b = '0; q_pop = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (dut_out !== ref_out) begin
        errors++;
        if (errors <= 4) $display("QUEUE DIFF cycle %0d: %h against %h", i, dut_out, ref_out);
      end
      lane_valid = $random;
      if (($random & 3) == 0) lane_valid = '0;
      count = 0;
      for (int p = 0; p < 8; p++) begin
        lane_offset[3*p +: 3] = count[2:0];
        if (lane_valid[p]) count++;
      end
      lane_count = count[3:0];
      ev_kind    = $random;
      ev_path    = {$random, $random, $random};
      ev_a       = {10{$random}};
      ev_b       = {10{$random}};
      q_pop      = $random;
    end
    $display("QUEUE COMPARE %0d cycles, %0d differences", cycles, errors);
    $finish;
  end
endmodule
