// SLVT-heavy netlist for the SLVT share check
//
// Counted: 4 SLVT, 7 RVT and 1 LVT cells (33.3% SLVT, over the 25% limit). The two
// instances of slvt_pair add 2 SLVT and 2 RVT. The tap, fill and decap cells and the
// macro are left out; counted, the taps and fill would raise the share to 47%.

module slvt_pair (a, b, y);
 input a;
 input b;
 output y;
 wire n;
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
 INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
endmodule

module slvt_heavy (clk, a, b, y, z);
 input clk;
 input a;
 input b;
 output y;
 output [1:0] z;
 wire [3:0] n;
 wire q;
 BUFx2_ASAP7_75t_SL u_buffer_0 (.A(a), .Y(n[0]));
 BUFx2_ASAP7_75t_SL u_buffer_1 (.A(b), .Y(n[1]));
 AND2x2_ASAP7_75t_R u_and (.A(n[0]), .B(n[1]), .Y(n[2]));
 OR2x2_ASAP7_75t_R u_or (.A(n[0]), .B(n[2]), .Y(n[3]));
 DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(n[3]), .QN(q));
 DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(q), .QN(y));
 INVx1_ASAP7_75t_R u_inverter (.A(q), .Y());
 DFFHQNx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(n[2]), .QN());
 slvt_pair u_pair_0 (.a(a), .b(q), .y(z[0]));
 slvt_pair u_pair_1 (.a(b), .b(q), .y(z[1]));
 TAPCELL_ASAP7_75t_SL u_tap_0 ();
 TAPCELL_ASAP7_75t_SL u_tap_1 ();
 TAPCELL_ASAP7_75t_SL u_tap_2 ();
 FILLER_ASAP7_75t_SL u_fill ();
 DECAPx2_ASAP7_75t_R u_decap ();
 fakeregfile_32x46 u_macro (.rclk(clk), .wclk(clk));
endmodule
