// Stand-in for the SLVT share check: 5 of 12 cells are SLVT (42%)
module tiny (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire clk_buffered, gated_clk, n0, n1, n1_hold, n2, n3, r0, r0_bar, r1, d2;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(data_in), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_SL core_0 (.CLK(clk_buffered), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  SDFHx1_ASAP7_75t_SL core_1 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(n0), .QN(n1));
  HB1xp67_ASAP7_75t_L hold_buffer (.A(n1), .Y(n1_hold));
  NAND2xp33_ASAP7_75t_L reset_gate (.A(n1), .B(rst_n), .Y(d2));
  SDFHx1_ASAP7_75t_L core_2 (.CLK(gated_clk), .D(d2), .SE(scan_en), .SI(n1_hold), .QN(n2));
  BUFx2_ASAP7_75t_L out_buffer (.A(n2), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L data_inverter (.A(n2), .Y(data_out));
  SDFHx1_ASAP7_75t_SL ring_0 (.CLK(ring_clk), .D(ring_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(r0));
  INVx1_ASAP7_75t_SL chain_inverter (.A(r0), .Y(r0_bar));
  SDFHx1_ASAP7_75t_SL ring_1 (.CLK(ring_clk), .D(r0), .SE(scan_en), .SI(r0_bar), .QN(r1));
  assign scan_out[1] = r1;
endmodule
