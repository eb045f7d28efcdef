// chain 1 has an inverter between its two flops that the chain file does not list
module scan_case (clk, lite_clk, rst_n, lite_rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input lite_clk;
  input rst_n;
  input lite_rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q3_inverted;
  wire q4;

  SDFHx1_ASAP7_75t_R core_0 (.QN(q0), .D(q0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R core_1 (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(clk));
  SDFHx1_ASAP7_75t_L core_2 (.QN(q2), .D(q1), .SE(scan_en), .SI(q1), .CLK(clk));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.Y(scan_out[0]), .A(q2));
  SDFHx1_ASAP7_75t_R lite_0 (.QN(q3), .D(q4), .SE(scan_en), .SI(scan_in[1]), .CLK(lite_clk));
  INVx1_ASAP7_75t_L fault (.Y(q3_inverted), .A(q3));
  SDFHx1_ASAP7_75t_R lite_1 (.QN(q4), .D(q3), .SE(scan_en), .SI(q3_inverted), .CLK(lite_clk));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.Y(scan_out[1]), .A(q4));
endmodule
