// Fixture for tests/scan_isolation_test.sh: one tile and one cluster flop, written by hand
module cluster (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire a, b, s, q;
 BUFx12f_ASAP7_75t_SL repeater (.A(scan_in[0]), .Y(a));
 INVx2_ASAP7_75t_R invert_a (.A(scan_en), .Y(b));
 INVx2_ASAP7_75t_R invert_b (.A(b), .Y(s));
 tile u_tile0 (.clk(clk), .scan_en(s), .scan_in({scan_in[1], a}), .scan_out(scan_out[1:0]), .d(q));
 SDFHx2_ASAP7_75t_R own (.CLK(clk), .D(q), .SE(s), .SI(scan_in[2]), .QN(q));
 assign scan_out[2] = q;
endmodule
