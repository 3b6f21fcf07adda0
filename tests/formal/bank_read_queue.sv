// Bank reads asked for by one queue

module bank_read_queue
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic pick_oldest,
  input  logic [3:0] holdoff_setting,
  input  logic [3:0] ageout_limit,
  input  logic alloc,
  input  entry_t alloc_entry,
  input  logic reserve,
  input  logic hold,
  input  logic bank_grant,
  input  logic [PORTS-1:0] select_valid,
  input  tag_t [PORTS-1:0] select_tags,
  input  logic [PORTS-1:0] kill_valid,
  input  logic [PORTS-1:0] result_valid,
  input  word_t [PORTS-1:0] result_word,
  input  logic [PORTS-1:0] inserted,
  input  slot_t [PORTS-1:0] inserted_slot,
  input  logic [SLOTS-1:0] freed,
  input  logic cancel,
  input  logic [SOURCES-1:0] cache_miss
);

  logic [INDEX_WIDTH-1:0] alloc_index;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [PORTS-1:0] bank_request;
  logic bank_two_read;
  logic hold_done;
  tag_t select_tag;
  logic select_pending;
  logic [PORTS-1:0] consumer;
  selected_t selected;

  isq_queue u_queue (
    .clk, .rst_n, .rst_n_pin, .scan_en(1'b0),
    .pick_oldest, .holdoff_setting, .ageout_limit,
    .alloc, .alloc_entry, .alloc_index, .occupancy,
    .reserve, .hold, .bank_request, .bank_two_read, .hold_done, .bank_grant,
    .select_tag, .select_pending,
    .select_valid, .select_tags, .kill_valid, .result_valid, .result_word,
    .inserted, .inserted_slot, .freed, .consumer,
    .selected, .cancel, .cache_miss
  );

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
