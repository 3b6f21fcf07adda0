// Reset X-check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PERIOD = 1.176ns;
  localparam int RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 6;
  localparam int TRAFFIC_CYCLES = 40;
  localparam int DRAIN_CYCLES = 30;
  localparam int CYCLES = RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES;
  localparam int REPORTED_UNKNOWNS = 10;

  // Start high, so that the first rising edge already sees the reset
  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic design_rst_n;
  logic [3:0] disp_valid;
  wire disp_ready;
  logic [3:0] disp_kind;
  logic [31:0] disp_src0_tag;
  logic [31:0] disp_src1_tag;
  logic [3:0] disp_src0_valid;
  logic [3:0] disp_src1_valid;
  logic [31:0] disp_dst_tag;
  logic [3:0] disp_dst_valid;
  logic [3:0] disp_long;
  logic [367:0] disp_payload;
  wire [3:0] iss_valid;
  wire [31:0] iss_dst_tag;
  wire [3:0] iss_dst_valid;
  wire [367:0] iss_payload;
  wire [255:0] iss_src0_data;
  wire [255:0] iss_src1_data;
  wire [3:0] iss_src0_fwd;
  wire [3:0] iss_src1_fwd;
  logic [3:0] wb_valid;
  logic [31:0] wb_tag;
  logic [255:0] wb_data;
  logic [3:0] wb_reserve;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Withhold the reset from the design when the testbench's own failure case is run
`ifdef RESET_WITHHELD
  assign design_rst_n = 1'b1;
`else
  assign design_rst_n = rst_n;
`endif

  isq dut (.rst_n(design_rst_n), .*);

  always #(PERIOD / 2) clk = ~clk;

  int unknowns = 0;
  int groups = 0;
  int issued = 0;
  int returned = 0;
  logic [5:0] next_word [4];
  logic [3:0] return_valid;
  logic [31:0] return_tag;

  // Report a control output that is X or Z
  task automatic check_known(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORTED_UNKNOWNS)
        $error("reset_xcheck: cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  // Offer four one-cycle ops, one for each port, each on a new destination
  task automatic offer_group();
    for (int lane = 0; lane < 4; lane++) begin
      disp_kind[lane] = 1'b0;
      disp_dst_valid[lane] = 1'b1;
      disp_long[lane] = 1'b0;
      disp_dst_tag[lane * 8 +: 8] = {lane[1:0], next_word[lane]};
      disp_src0_valid[lane] = next_word[lane] != 0;
      disp_src0_tag[lane * 8 +: 8] = {lane[1:0], next_word[lane] - 6'd1};
      disp_src1_valid[lane] = 1'b0;
      disp_payload[lane * 92 +: 92] = {$urandom, $urandom, $urandom};
      next_word[lane]++;
    end
    disp_valid = 4'b1111;
    groups++;
  endtask

  initial begin
    // Start with every input unknown, except the mode and the reset
    {disp_valid, disp_kind, disp_src0_tag, disp_src1_tag, disp_src0_valid, disp_src1_valid} = 'x;
    {disp_dst_tag, disp_dst_valid, disp_long, disp_payload} = 'x;
    {wb_valid, wb_tag, wb_data, wb_reserve, scan_in} = 'x;
    scan_en = 1'b0;
    return_valid = '0;
    for (int port = 0; port < 4; port++)
      next_word[port] = '0;
    $display("reset_xcheck: reset for %0d cycles, then %0d cycles checked", RESET_CYCLES, CYCLES - 1);

    // Drive each cycle at its falling edge, after reading the outputs
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Check the control outputs from the first cycle that the reset has reached. The
      // qualifiers of an issued op count too. scan_out is not checked, since in mode func it
      // carries the last flop of each chain, which holds data.
      if (cycle >= 1) begin
        check_known("disp_ready", disp_ready, cycle);
        for (int port = 0; port < 4; port++) begin
          check_known($sformatf("iss_valid[%0d]", port), iss_valid[port], cycle);
          if (iss_valid[port] === 1'b1) begin
            issued++;
            check_known($sformatf("iss_dst_valid[%0d]", port), iss_dst_valid[port], cycle);
            check_known($sformatf("iss_src0_fwd[%0d]", port), iss_src0_fwd[port], cycle);
            check_known($sformatf("iss_src1_fwd[%0d]", port), iss_src1_fwd[port], cycle);
          end
        end
      end

      // Hold the reset, with the other inputs still unknown
      if (cycle < RESET_CYCLES) begin
        rst_n = 1'b0;
        continue;
      end
      rst_n = 1'b1;
      wb_reserve = '0;

      // Return each one-cycle result in the cycle after its issue
      wb_valid = return_valid;
      wb_tag = return_tag;
      wb_data = 'x;
      for (int port = 0; port < 4; port++)
        if (return_valid[port])
          wb_data[port * 64 +: 64] = {$urandom, $urandom};
      returned += $countones(return_valid);
      for (int port = 0; port < 4; port++)
        return_valid[port] = iss_valid[port] === 1'b1 && iss_dst_valid[port] === 1'b1;
      return_tag = iss_dst_tag;

      // Dispatch a group whenever the block is ready, leaving idle lanes unknown
      {disp_kind, disp_src0_tag, disp_src1_tag, disp_src0_valid, disp_src1_valid} = 'x;
      {disp_dst_tag, disp_dst_valid, disp_long, disp_payload} = 'x;
      disp_valid = '0;
      if (cycle >= RESET_CYCLES + IDLE_CYCLES && cycle < RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES
          && disp_ready === 1'b1)
        offer_group();
    end

    // Report
    $display("reset_xcheck: %0d groups dispatched, %0d ops issued, %0d results returned", groups, issued, returned);
    if (unknowns != 0) begin
      $display("reset_xcheck: FAIL %0d unknown control outputs after the reset", unknowns);
      $fatal(1);
    end
    $display("reset_xcheck: PASS no control output unknown after the reset");
    $finish;
  end

endmodule
