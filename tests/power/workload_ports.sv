// Workload port dump

module workload_ports;

  // Dump the block's ports for the router's power pricing
  initial begin
    $dumpfile("workload_ports.vcd");
    $dumpvars(1, isq_tb.dut);
  end

endmodule
