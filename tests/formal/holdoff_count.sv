// Hold-off count under the mutated rule

module holdoff_count
  import isq_pkg::*;
#(
  parameter int ENTRY = 13
) (
`include "queue_inputs.svh"
);

`include "queue_instance.svh"

  // Load the count on every read of the entry
  // The bad input loads it only on a read that is not cancelled.
  logic load;
  logic [3:0] mutant_holdoff = '0;

`ifdef WRONG_RULE
  assign load = u_queue.in_read[ENTRY] && !cancel;
`else
  assign load = u_queue.in_read[ENTRY];
`endif

  always_ff @(posedge clk) begin
    if (u_queue.alloc_onehot[ENTRY]) begin
      mutant_holdoff <= '0;
    end else if (load) begin
      mutant_holdoff <= holdoff_setting;
    end else if (mutant_holdoff != 4'd0) begin
      mutant_holdoff <= mutant_holdoff - 4'd1;
    end
  end

  // Match the real count while the entry is valid
  always_comb begin
    if (u_queue.g_entry[ENTRY].valid_q) begin
      assert (mutant_holdoff == u_queue.g_entry[ENTRY].holdoff_q);
    end
  end

endmodule
