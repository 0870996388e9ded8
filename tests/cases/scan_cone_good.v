// Scan input cone case: two chains' first flops, reached through a buffer
// and an inverter pair. Written for the test of scripts/scan_input_cone.tcl.
module scan_cone_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input [1:0] d;
  output [1:0] q;

  wire buffered, inverted, restored;

  BUFx2_ASAP7_75t_R u_buffer (.A(scan_in[0]), .Y(buffered));
  INVx1_ASAP7_75t_R u_invert (.A(scan_in[1]), .Y(inverted));
  INVx1_ASAP7_75t_R u_restore (.A(inverted), .Y(restored));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(buffered), .QN(q[0]));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(restored), .QN(q[1]));
endmodule
