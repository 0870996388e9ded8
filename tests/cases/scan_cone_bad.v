// Scan input cone case with a fault: scan_in[1] also reaches a flop's D pin
// through a NAND gate. Written for the test of scripts/scan_input_cone.tcl.
module scan_cone_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input [1:0] d;
  output [1:0] q;

  wire buffered, gated;

  BUFx2_ASAP7_75t_R u_buffer (.A(scan_in[0]), .Y(buffered));
  NAND2x1_ASAP7_75t_R u_gate (.A(scan_in[1]), .B(d[1]), .Y(gated));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(buffered), .QN(q[0]));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(gated), .SE(scan_en), .SI(scan_in[0]), .QN(q[1]));
endmodule
