// One queue on the free inputs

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
