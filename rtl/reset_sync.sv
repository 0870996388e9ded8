// ============================================================================
// reset_sync.sv  Reset port synchronizer, active-high output
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of the port are synchronized, because every flop of the
  // domain takes a synchronous reset from this output.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2 & ~test_mode;

endmodule
