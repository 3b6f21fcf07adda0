// Scan netlist for the shift check, with the clock of one flop tied low
//
// Both chains trace cleanly from scan_in to scan_out, but u_chain_1_flop_1 never
// captures, so chain 1 shifts nothing through it.

module scan_clock_stuck (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;
 wire clock_leaf;
 wire [2:0] chain_0;
 wire [1:0] chain_1;
 wire chain_1_inverted;
 BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clock_leaf));
 SDFHx1_ASAP7_75t_R u_chain_0_flop_0 (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0[0]));
 SDFHx1_ASAP7_75t_R u_chain_0_flop_1 (.CLK(clock_leaf), .D(chain_0[0]), .SE(scan_en), .SI(chain_0[0]), .QN(chain_0[1]));
 SDFHx1_ASAP7_75t_R u_chain_0_flop_2 (.CLK(clock_leaf), .D(chain_0[1]), .SE(scan_en), .SI(chain_0[1]), .QN(chain_0[2]));
 assign scan_out[0] = chain_0[2];
 SDFHx1_ASAP7_75t_R u_chain_1_flop_0 (.CLK(clock_leaf), .D(chain_0[2]), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1[0]));
 INVx1_ASAP7_75t_R u_chain_1_inverter (.A(chain_1[0]), .Y(chain_1_inverted));
 SDFHx1_ASAP7_75t_R u_chain_1_flop_1 (.CLK(1'b0), .D(chain_1[0]), .SE(scan_en), .SI(chain_1_inverted), .QN(chain_1[1]));
 BUFx2_ASAP7_75t_R u_chain_1_buffer (.A(chain_1[1]), .Y(scan_out[1]));
 assign data_out = chain_1[1];
endmodule
