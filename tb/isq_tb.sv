// Issue scheduler testbench

module isq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  real period_ns;
  isq_bench bench;

  isq_pins pins (.clk);

  // Design inputs, in reset from time 0
  logic rst_n = 1'b0;
  logic [3:0] disp_valid = '0;
  logic [3:0] disp_kind = '0;
  logic [31:0] disp_src0_tag = '0;
  logic [31:0] disp_src1_tag = '0;
  logic [3:0] disp_src0_valid = '0;
  logic [3:0] disp_src1_valid = '0;
  logic [31:0] disp_dst_tag = '0;
  logic [3:0] disp_dst_valid = '0;
  logic [3:0] disp_long = '0;
  logic [367:0] disp_payload = '0;
  logic [3:0] wb_valid = '0;
  logic [31:0] wb_tag = '0;
  logic [255:0] wb_data = '0;
  logic [3:0] wb_reserve = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  isq dut (
    .clk,
    .rst_n,
    .disp_valid,
    .disp_ready(pins.disp_ready),
    .disp_kind,
    .disp_src0_tag,
    .disp_src1_tag,
    .disp_src0_valid,
    .disp_src1_valid,
    .disp_dst_tag,
    .disp_dst_valid,
    .disp_long,
    .disp_payload,
    .iss_valid(pins.iss_valid),
    .iss_dst_tag(pins.iss_dst_tag),
    .iss_dst_valid(pins.iss_dst_valid),
    .iss_payload(pins.iss_payload),
    .iss_src0_data(pins.iss_src0_data),
    .iss_src1_data(pins.iss_src1_data),
    .iss_src0_fwd(pins.iss_src0_fwd),
    .iss_src1_fwd(pins.iss_src1_fwd),
    .wb_valid,
    .wb_tag,
    .wb_data,
    .wb_reserve,
    .scan_en,
    .scan_in,
    .scan_out(pins.scan_out)
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Copy the inputs a quarter period after each falling edge, when the bench has driven them
  // The design reads these module variables, because Verilator 5.046 does not always re-evaluate logic
  // that reads interface members written through a virtual interface (it missed wb_valid in the netlist
  // that the mutant check reads).
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      rst_n = pins.rst_n;
      disp_valid = pins.disp_valid;
      disp_kind = pins.disp_kind;
      disp_src0_tag = pins.disp_src0_tag;
      disp_src1_tag = pins.disp_src1_tag;
      disp_src0_valid = pins.disp_src0_valid;
      disp_src1_valid = pins.disp_src1_valid;
      disp_dst_tag = pins.disp_dst_tag;
      disp_dst_valid = pins.disp_dst_valid;
      disp_long = pins.disp_long;
      disp_payload = pins.disp_payload;
      wb_valid = pins.wb_valid;
      wb_tag = pins.wb_tag;
      wb_data = pins.wb_data;
      wb_reserve = pins.wb_reserve;
      scan_en = pins.scan_en;
      scan_in = pins.scan_in;
    end
  end

  initial begin
    bench = new(pins);
    bench.run();
  end
endmodule
