// Issue scheduler pins

interface isq_pins (input logic clk);
  timeunit 1ns;
  timeprecision 1ps;

  logic rst_n;
  logic [3:0] disp_valid;
  logic disp_ready;
  logic [3:0] disp_kind;
  logic [31:0] disp_src0_tag;
  logic [31:0] disp_src1_tag;
  logic [3:0] disp_src0_valid;
  logic [3:0] disp_src1_valid;
  logic [31:0] disp_dst_tag;
  logic [3:0] disp_dst_valid;
  logic [3:0] disp_long;
  logic [367:0] disp_payload;
  logic [3:0] iss_valid;
  logic [31:0] iss_dst_tag;
  logic [3:0] iss_dst_valid;
  logic [367:0] iss_payload;
  logic [255:0] iss_src0_data;
  logic [255:0] iss_src1_data;
  logic [3:0] iss_src0_fwd;
  logic [3:0] iss_src1_fwd;
  logic [3:0] wb_valid;
  logic [31:0] wb_tag;
  logic [255:0] wb_data;
  logic [3:0] wb_reserve;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
endinterface
