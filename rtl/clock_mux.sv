// ============================================================================
// clock_mux.sv  Functional or scan clock select
// ============================================================================
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? scan_clk : func_clk;

endmodule
