// ============================================================================
// sync_cell.sv  Two-stage level synchronizer
// ============================================================================
module sync_cell (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
