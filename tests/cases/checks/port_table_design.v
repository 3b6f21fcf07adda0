// Ports of the design for the port table check

module isq (clk,
    rst_n,
    disp_valid,
    disp_ready,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input [3:0] disp_valid;
 output disp_ready;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
endmodule
