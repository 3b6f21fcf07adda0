// Port comparison testbench

module isq_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORT_COUNT = 10;
  localparam int REPORTED = 20;

  logic clk;
  real period_ns;
  int seed;
  isq_compare_bench bench;
  isq_random scan_random;

  isq_pins pins (.clk);

  // Inputs of both copies, in reset from time 0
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

  // Outputs of the reference
  logic ref_disp_ready;
  logic [3:0] ref_iss_valid;
  logic [31:0] ref_iss_dst_tag;
  logic [3:0] ref_iss_dst_valid;
  logic [367:0] ref_iss_payload;
  logic [255:0] ref_iss_src0_data;
  logic [255:0] ref_iss_src1_data;
  logic [3:0] ref_iss_src0_fwd;
  logic [3:0] ref_iss_src1_fwd;
  logic [7:0] ref_scan_out;

  // The design's outputs go to the bench, which answers them as in the block's own testbench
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

  ref_isq reference (
    .clk,
    .rst_n,
    .disp_valid,
    .disp_ready(ref_disp_ready),
    .disp_kind,
    .disp_src0_tag,
    .disp_src1_tag,
    .disp_src0_valid,
    .disp_src1_valid,
    .disp_dst_tag,
    .disp_dst_valid,
    .disp_long,
    .disp_payload,
    .iss_valid(ref_iss_valid),
    .iss_dst_tag(ref_iss_dst_tag),
    .iss_dst_valid(ref_iss_dst_valid),
    .iss_payload(ref_iss_payload),
    .iss_src0_data(ref_iss_src0_data),
    .iss_src1_data(ref_iss_src1_data),
    .iss_src0_fwd(ref_iss_src0_fwd),
    .iss_src1_fwd(ref_iss_src1_fwd),
    .wb_valid,
    .wb_tag,
    .wb_data,
    .wb_reserve,
    .scan_en,
    .scan_in,
    .scan_out(ref_scan_out)
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    scan_random = new(64'(seed) ^ 64'h5ca7_0000_0000_0001);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Copy the inputs a quarter period after each falling edge, when the bench has driven them
  // The scan inputs get fresh random bits each cycle, which scan_en = 0 must keep out of the logic.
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
      scan_in = 8'(scan_random.next64());
    end
  end

  // Compare every output in every cycle, four-state
  string port_names [PORT_COUNT] = '{"disp_ready", "iss_valid", "iss_dst_tag", "iss_dst_valid", "iss_payload",
                                     "iss_src0_data", "iss_src1_data", "iss_src0_fwd", "iss_src1_fwd", "scan_out"};
  int port_mismatches [PORT_COUNT];
  int port_unknown [PORT_COUNT];
  int edges = 0;
  int compared = 0;
  int mismatches = 0;
  int mismatch_cycles = 0;
  bit cycle_differs;

  always @(posedge clk)
    edges++;

  function void compare_port(int index, logic [367:0] design_value, logic [367:0] reference_value);
    if (design_value !== reference_value) begin
      port_mismatches[index]++;
      mismatches++;
      cycle_differs = 1;
      if (mismatches <= REPORTED)
        $display("port_compare: cycle %0d, %s differs: design %0h, reference %0h", edges - 1, port_names[index],
                 design_value, reference_value);
      if (mismatches == 1)
        $error("port_compare: first mismatch in cycle %0d on %s", edges - 1, port_names[index]);
    end else if ($isunknown(design_value)) begin
      port_unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (edges > 0 && (bench == null || !bench.completed)) begin
      cycle_differs = 0;
      compare_port(0, pins.disp_ready, ref_disp_ready);
      compare_port(1, pins.iss_valid, ref_iss_valid);
      compare_port(2, pins.iss_dst_tag, ref_iss_dst_tag);
      compare_port(3, pins.iss_dst_valid, ref_iss_dst_valid);
      compare_port(4, pins.iss_payload, ref_iss_payload);
      compare_port(5, pins.iss_src0_data, ref_iss_src0_data);
      compare_port(6, pins.iss_src1_data, ref_iss_src1_data);
      compare_port(7, pins.iss_src0_fwd, ref_iss_src0_fwd);
      compare_port(8, pins.iss_src1_fwd, ref_iss_src1_fwd);
      compare_port(9, pins.scan_out, ref_scan_out);
      compared++;
      if (cycle_differs)
        mismatch_cycles++;

      // Stop once the reported mismatches are in, since the rest of the run adds nothing
      if (mismatches >= REPORTED) begin
        $display("port_compare: stopped after %0d mismatches", mismatches);
        $finish;
      end
    end
  end

  initial begin
    bench = new(pins);
    bench.run_compare();
  end

  // Give the verdict, also when the bench stops the run early
  final begin
    string reasons;
    int values;
    reasons = "";
    values = bench.values_held();
    if (!bench.completed)
      reasons = {reasons, $sformatf(", run ended in cycle %0d before its last", bench.cycle)};
    if (compared < bench.cycle_target)
      reasons = {reasons, $sformatf(", %0d cycles compared of %0d", compared, bench.cycle_target)};
    if (mismatches > 0)
      reasons = {reasons, $sformatf(", outputs differ in %0d cycles", mismatch_cycles)};
    if (bench.model.errors > 0)
      reasons = {reasons, $sformatf(", %0d bench errors", bench.model.errors)};
    if (values < bench.values_total())
      reasons = {reasons, $sformatf(", %0d of %0d setting values held", values, bench.values_total())};
    for (int i = 0; i < PORT_COUNT; i++) begin
      if (port_mismatches[i] > 0 || port_unknown[i] > 0)
        $display("port_compare: %s differs in %0d cycles, unknown in both copies in %0d", port_names[i],
                 port_mismatches[i], port_unknown[i]);
    end
    $display("port_compare: %0d ops taken, %0d setting packets taken, %0d of %0d setting values held",
             bench.model.transferred_total, bench.settings_taken, values, bench.values_total());
    for (int n = 0; n < 7; n++) begin
      string line;
      line = "";
      for (int v = 0; v < (1 << bench.widths[n]); v++)
        line = {line, $sformatf(" %0d", bench.held[n][v])};
      $display("port_compare: register %0d, cycles held at each value:%s", n, line);
    end
    if (reasons == "") begin
      $display("port_compare: PASS cycles=%0d resets=%0d settings=%0d mismatches=0 seed=%0d", compared,
               bench.reset_count - 1, bench.settings_taken, seed);
    end else begin
      $display("port_compare: FAIL cycles=%0d resets=%0d settings=%0d mismatches=%0d seed=%0d%s", compared,
               bench.reset_count - 1, bench.settings_taken, mismatch_cycles, seed, reasons);
      $error("port_compare: FAIL");
    end
  end
endmodule
