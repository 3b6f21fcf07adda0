// Bank reads asked for by one queue

module bank_read_queue
  import isq_pkg::*;
(
`include "queue_inputs.svh"
);

`include "queue_instance.svh"

  // Ask for a bank read of every source that takes its operand from a bank
  always_comb begin
    for (int n = 0; n < SOURCES; n++) begin
      if (selected.valid && selected.source[n].used && !(n == 0 && selected.second_read)
          && selected.source[n].age == AGE_WRITTEN && !selected.source[n].cached) begin
        assert (selected.bank_read[n]);
      end
    end
    if (selected.first_read) begin
      assert (selected.bank_read[0]);
    end
  end

endmodule
