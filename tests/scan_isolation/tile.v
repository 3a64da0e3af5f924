// Fixture for tests/scan_isolation_test.sh: a tile with two one-flop chains, written by hand
module tile (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 wire n1, se1, q0, q1;
 BUFx2_ASAP7_75t_SL hold0 (.A(scan_in[0]), .Y(n1));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se1));
 SDFHx4_ASAP7_75t_SL flop0 (.CLK(clk), .D(d), .SE(se1), .SI(n1), .QN(q0));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(scan_in[1]), .QN(q1));
 assign scan_out[0] = q0;
 assign scan_out[1] = q1;
endmodule
