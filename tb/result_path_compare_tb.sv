// ============================================================================
// result_path_compare_tb.sv  Synthesized result path beside its RTL
// ============================================================================
`timescale 1ns/1ps

package power_up;

  int mode = -1;
  int seed;

  // Modes: 0 unknown, 1 every flop holding 1, 2 random
  function automatic logic draw(input logic ones_value);
    if (mode < 0) begin
      if (!$value$plusargs("power_up=%d", mode)) mode = 0;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
    end
    case (mode)
      1:       return ones_value;
      2:       return $random(seed);
      default: return 1'bx;
    endcase
  endfunction

  function automatic logic [63:0] word();
    for (int i = 0; i < 64; i++) begin
      word[i] = draw(1'b1);
    end
  endfunction

endpackage

module result_path_compare_tb;

  localparam int NUM_BANKS    = 2;
  localparam int PHASE_CYCLES = 256;
  localparam int BURST_CYCLES = 8;
  localparam int REPORT_LIMIT = 4;

  logic                    clk      = 1'b0;
  logic                    half_clk = 1'b0;
  logic                    rst_core_n;
  logic                    rst_half_n;
  logic                    rst;
  logic                    half_rst;
  logic                    half_rst_in_core;
  logic                    core_rst_in_half;
  logic [NUM_BANKS-1:0]    bank_valid;
  logic [64*NUM_BANKS-1:0] bank_data;
  logic                    result_ready;
  logic [63:0]             rtl_data;
  logic [63:0]             netlist_data;
  logic                    rtl_valid;
  logic                    netlist_valid;
  logic [2:0]              rtl_drops;
  logic [2:0]              netlist_drops;

  // ==========================================================================
  // Both modules
  // ==========================================================================
  result_path #(.NUM_BANKS(NUM_BANKS)) rtl (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .half_clk         (half_clk),
    .half_rst         (half_rst),
    .half_rst_in_core (half_rst_in_core),
    .core_rst_in_half (core_rst_in_half),
    .bank_valid       (bank_valid),
    .bank_data        (bank_data),
    .result_data      (rtl_data),
    .result_valid     (rtl_valid),
    .result_ready     (result_ready),
    .drop_count       (rtl_drops)
  );

  result_path_netlist netlist (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .half_clk         (half_clk),
    .half_rst         (half_rst),
    .half_rst_in_core (half_rst_in_core),
    .core_rst_in_half (core_rst_in_half),
    .bank_valid       (bank_valid),
    .bank_data        (bank_data),
    .result_data      (netlist_data),
    .result_valid     (netlist_valid),
    .result_ready     (result_ready),
    .drop_count       (netlist_drops)
  );

  // ==========================================================================
  // Clocks and reset synchronizers
  // ==========================================================================
  // half_clk rises with every other core_clk edge, as both come from one PLL.
  // The stages stand for the top level's reset synchronizers and start in
  // reset, so both modules see every reset from the first edge.
  logic [2:0] core_stages         = '0;
  logic [1:0] half_in_core_stages = '0;
  logic [1:0] half_stages         = '0;
  logic [1:0] core_in_half_stages = '0;

  always #1 clk = ~clk;

  initial begin
    forever begin
      #1 half_clk = 1'b1;
      #2 half_clk = 1'b0;
      #1;
    end
  end

  always @(posedge clk) begin
    core_stages         <= {core_stages[1:0], rst_core_n};
    half_in_core_stages <= {half_in_core_stages[0], rst_half_n};
  end

  always @(posedge half_clk) begin
    half_stages         <= {half_stages[0], rst_half_n};
    core_in_half_stages <= {core_in_half_stages[0], rst_core_n};
  end

  assign rst              = ~core_stages[2];
  assign half_rst_in_core = ~half_in_core_stages[1];
  assign half_rst         = ~half_stages[1];
  assign core_rst_in_half = ~core_in_half_stages[1];

  // ==========================================================================
  // Power-up state of the RTL
  // ==========================================================================
  // The netlist's flop models take theirs from the same package.
  task automatic power_up_rtl();
    for (int b = 0; b < NUM_BANKS; b++) begin
      rtl.queue_count[b] = power_up::word();
      rtl.queue_head[b]  = power_up::word();
      rtl.queue_tail[b]  = power_up::word();
    end
    for (int i = 0; i < 16; i++) begin
      rtl.storage[i] = power_up::word();
    end
    rtl.turn             = power_up::word();
    rtl.merge_valid      = power_up::word();
    rtl.merge_data       = power_up::word();
    rtl.write_reset_flag = power_up::word();
    rtl.read_reset_flag  = power_up::word();
    rtl.write_pointer    = power_up::word();
    rtl.read_pointer     = power_up::word();
    rtl.room_below       = power_up::word();
    rtl.room_last        = power_up::word();
    rtl.drop_count       = power_up::word();
    rtl.output_valid     = power_up::word();
    rtl.result_data      = power_up::word();
  endtask

  // ==========================================================================
  // Traffic, resets and comparison
  // ==========================================================================
  string  state_name;
  integer cycles;
  integer seed;
  integer random_state;
  integer power_up_mode;
  integer differences  = 0;
  integer records      = 0;
  integer core_resets  = 0;
  integer half_resets  = 0;
  integer reset_left   = 0;
  integer burst_left   = 0;
  integer next_reset   = 40;
  integer valid_rate;
  integer ready_rate;
  integer reset_kind;

  function automatic int pick(input int limit);
    return $unsigned($random(random_state)) % limit;
  endfunction

  always @(posedge half_clk) begin
    if (rtl_valid === 1'b1 && result_ready) begin
      records++;
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 8000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    if (!$value$plusargs("power_up=%d", power_up_mode)) power_up_mode = 0;
    state_name = power_up_mode == 1 ? "ones" : power_up_mode == 2 ? "random" : "unknown";

    power_up_rtl();
    rst_core_n   = 1'b0;
    rst_half_n   = 1'b0;
    bank_valid   = '0;
    bank_data    = '0;
    result_ready = 1'b0;
    reset_left   = 6;
    reset_kind   = 2;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare
      if ($isunknown(rtl_valid) || rtl_valid !== netlist_valid ||
          (rtl_valid === 1'b1 && ($isunknown(rtl_data) || rtl_data !== netlist_data))) begin
        differences++;
        if (differences <= REPORT_LIMIT) begin
          $display("RESULT DIFF %s cycle %0d: result_valid %b, netlist %b; result_data %h, netlist %h",
                   state_name, cycle, rtl_valid, netlist_valid, rtl_data, netlist_data);
        end
      end

      // Port resets
      // Each reset is held for at least two half_clk cycles, which the
      // top level's synchronizers need to pass it on.
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          burst_left = BURST_CYCLES;
        end
      end else if (cycle >= next_reset) begin
        reset_kind  = pick(3);
        reset_left  = 4 + pick(12);
        next_reset  = cycle + 100 + pick(400);
        core_resets += (reset_kind != 1);
        half_resets += (reset_kind != 0);
      end
      rst_core_n = ~(reset_left > 0 && reset_kind != 1);
      rst_half_n = ~(reset_left > 0 && reset_kind != 0);

      // Traffic phase
      if (cycle % PHASE_CYCLES == 0) begin
        valid_rate = 1 + pick(15);
        ready_rate = pick(17);
      end

      // Inputs
      // A burst of records with ready follows every reset, so that the
      // first cycle after each reset carries a transfer.
      bank_data = {$random(random_state), $random(random_state), $random(random_state), $random(random_state)};
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_valid[b] = burst_left > 0 || pick(16) < valid_rate;
      end
      result_ready = burst_left > 0 || pick(16) < ready_rate;
      if (burst_left > 0) begin
        burst_left--;
      end
    end

    $display("RESULT COMPARE %s power-up, seed %0d: %0d cycles, %0d records, %0d core resets, %0d half_clk resets, %0d differences",
             state_name, seed, cycles, records, core_resets, half_resets, differences);
    $finish;
  end

endmodule
