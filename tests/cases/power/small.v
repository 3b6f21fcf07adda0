module small (clk,
    scan_en,
    data_in,
    data_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output data_out;

 wire _001_;
 wire _002_;
 wire _003_;
 wire clknet_0_clk;
 wire gated;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_unit.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(_001_),
    .SE(scan_en),
    .GCLK(gated));
 INVx1_ASAP7_75t_R _004_ (.A(data_in[0]),
    .Y(_001_));
 AND2x2_ASAP7_75t_R _005_ (.A(data_in[1]),
    .B(_003_),
    .Y(_002_));
 SDFHx1_ASAP7_75t_R \u_unit.state_q[0]$_DFFE_PP_  (.CLK(gated),
    .D(_002_),
    .SE(scan_en),
    .SI(data_in[0]),
    .QN(_003_));
 BUFx2_ASAP7_75t_R output1 (.A(_003_),
    .Y(data_out));
endmodule
