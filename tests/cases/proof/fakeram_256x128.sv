// ============================================================================
// fakeram_256x128.sv  Macro model with free read data
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Left undriven, so that setundef -anyseq makes it free in every cycle
  logic [127:0] any_word;

  always_ff @(posedge clk) begin
    rd_out <= any_word;
  end

endmodule
