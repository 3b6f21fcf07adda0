// Issue scheduler testbench

module isq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  real period_ns;
  isq_bench bench;

  isq_pins pins (.clk);

  isq dut (
    .clk,
    .rst_n(pins.rst_n),
    .disp_valid(pins.disp_valid),
    .disp_ready(pins.disp_ready),
    .disp_kind(pins.disp_kind),
    .disp_src0_tag(pins.disp_src0_tag),
    .disp_src1_tag(pins.disp_src1_tag),
    .disp_src0_valid(pins.disp_src0_valid),
    .disp_src1_valid(pins.disp_src1_valid),
    .disp_dst_tag(pins.disp_dst_tag),
    .disp_dst_valid(pins.disp_dst_valid),
    .disp_long(pins.disp_long),
    .disp_payload(pins.disp_payload),
    .iss_valid(pins.iss_valid),
    .iss_dst_tag(pins.iss_dst_tag),
    .iss_dst_valid(pins.iss_dst_valid),
    .iss_payload(pins.iss_payload),
    .iss_src0_data(pins.iss_src0_data),
    .iss_src1_data(pins.iss_src1_data),
    .iss_src0_fwd(pins.iss_src0_fwd),
    .iss_src1_fwd(pins.iss_src1_fwd),
    .wb_valid(pins.wb_valid),
    .wb_tag(pins.wb_tag),
    .wb_data(pins.wb_data),
    .wb_reserve(pins.wb_reserve),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    bench = new(pins);
    bench.run();
  end
endmodule
