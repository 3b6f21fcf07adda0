// Integer issue scheduler

module isq
  import isq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  // Dispatch from rename
  input  logic [3:0] disp_valid,
  output logic disp_ready,
  input  logic [3:0] disp_kind,
  input  logic [31:0] disp_src0_tag,
  input  logic [31:0] disp_src1_tag,
  input  logic [3:0] disp_src0_valid,
  input  logic [3:0] disp_src1_valid,
  input  logic [31:0] disp_dst_tag,
  input  logic [3:0] disp_dst_valid,
  input  logic [3:0] disp_long,
  input  logic [367:0] disp_payload,

  // Issue to the execution cluster
  output logic [3:0] iss_valid,
  output logic [31:0] iss_dst_tag,
  output logic [3:0] iss_dst_valid,
  output logic [367:0] iss_payload,
  output logic [255:0] iss_src0_data,
  output logic [255:0] iss_src1_data,
  output logic [3:0] iss_src0_fwd,
  output logic [3:0] iss_src1_fwd,

  // Writeback from the execution cluster
  input  logic [3:0] wb_valid,
  input  logic [31:0] wb_tag,
  input  logic [255:0] wb_data,
  input  logic [3:0] wb_reserve,

  // Scan
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Register the reset once at the boundary
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // Dispatch
  settings_t settings;
  logic [PORTS-1:0][COUNT_WIDTH-1:0] occupancy;
  logic [PORTS-1:0] alloc;
  entry_t [PORTS-1:0] alloc_entry;
  payload_t [PORTS-1:0] alloc_payload;
  logic [PORTS-1:0][INDEX_WIDTH-1:0] alloc_index;
  tag_t [2*LANES-1:0] lookup_tag;
  logic [2*LANES-1:0] status_ready;
  logic [2*LANES-1:0] cache_hit;
  slot_t [2*LANES-1:0] cache_slot;

  // Scheduling loop
  logic [PORTS-1:0][PORTS-1:0] bank_request;
  logic [PORTS-1:0] bank_two_read;
  logic [PORTS-1:0] hold_done;
  logic [PORTS-1:0] bank_grant;
  logic [PORTS-1:0] hold;
  tag_t [PORTS-1:0] select_tag;
  logic [PORTS-1:0] select_pending;
  logic [PORTS-1:0] select_valid;

  // Read stage
  selected_t [PORTS-1:0] selected;
  logic [PORTS-1:0] cancel;
  logic [PORTS-1:0][SOURCES-1:0] cache_miss;
  logic [PORTS-1:0] kill_valid;
  logic [2*PORTS-1:0] read_enable;
  slot_t [2*PORTS-1:0] read_slot;
  tag_t [2*PORTS-1:0] read_tag;
  logic [2*PORTS-1:0] read_hit;
  data_t [2*PORTS-1:0] read_data;
  logic [PORTS-1:0] bank_read_enable;
  word_t [PORTS-1:0] bank_read_address;
  data_t [PORTS-1:0] bank_read_data;
  payload_t [PORTS-1:0] payload_data;

  // Writeback
  logic [PORTS-1:0] result_valid;
  tag_t [PORTS-1:0] result_tag;
  data_t [PORTS-1:0] result_data;
  logic [PORTS-1:0] reserve;
  logic [PORTS-1:0][PORTS-1:0] queue_result_valid;
  word_t [PORTS-1:0][PORTS-1:0] queue_result_word;
  logic [PORTS-1:0] inserted;
  slot_t [PORTS-1:0] inserted_slot;
  logic [SLOTS-1:0] freed;
  logic [PORTS-1:0] bank_write_enable;
  word_t [PORTS-1:0] bank_write_address;
  data_t [PORTS-1:0] bank_write_data;
  logic [PORTS-1:0][PORTS-1:0] consumer;
  logic [PORTS-1:0] consumer_any;

  isq_dispatch #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_q),
    .rst_n_pin(rst_n),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_kind(disp_kind),
    .disp_src0_tag(disp_src0_tag),
    .disp_src1_tag(disp_src1_tag),
    .disp_src0_valid(disp_src0_valid),
    .disp_src1_valid(disp_src1_valid),
    .disp_dst_tag(disp_dst_tag),
    .disp_dst_valid(disp_dst_valid),
    .disp_long(disp_long),
    .disp_payload(disp_payload),
    .occupancy(occupancy),
    .alloc(alloc),
    .alloc_entry(alloc_entry),
    .alloc_payload(alloc_payload),
    .settings(settings),
    .lookup_tag(lookup_tag),
    .status_ready(status_ready),
    .cache_hit(cache_hit),
    .cache_slot(cache_slot),
    .select_valid(select_valid),
    .select_tag(select_tag),
    .kill_valid(kill_valid),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .inserted(inserted),
    .inserted_slot(inserted_slot)
  );

  // Clear the status of each new destination in its own bank
  logic [PORTS-1:0] clear_valid;
  word_t [PORTS-1:0] clear_word;
  word_t [PORTS-1:0] set_word;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      clear_valid[p] = alloc[p] && alloc_entry[p].dst_valid;
      clear_word[p] = alloc_entry[p].dst_tag[5:0];
      set_word[p] = result_tag[p][5:0];
    end
  end

  isq_status u_status (
    .clk(clk),
    .rst_n(rst_q),
    .lookup_tag(lookup_tag),
    .lookup_ready(status_ready),
    .set_valid(result_valid),
    .set_word(set_word),
    .clear_valid(clear_valid),
    .clear_word(clear_word)
  );

  isq_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_q),
    .rst_n_pin(rst_n),
    .bank_request(bank_request),
    .bank_two_read(bank_two_read),
    .hold_done(hold_done),
    .select_pending(select_pending),
    .bank_grant(bank_grant),
    .hold(hold),
    .select_valid(select_valid)
  );

  // Combine the waiting consumers of all queues
  always_comb begin
    consumer_any = '0;
    for (int p = 0; p < PORTS; p++) begin
      consumer_any = consumer_any | consumer[p];
    end
  end

  isq_regcache u_regcache (
    .clk(clk),
    .rst_n(rst_q),
    .rst_n_pin(rst_n),
    .scan_en(scan_en),
    .insertion(settings.insertion),
    .replace_fifo(settings.replace_fifo),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_data(result_data),
    .consumer(consumer_any),
    .inserted(inserted),
    .inserted_slot(inserted_slot),
    .freed(freed),
    .lookup_tag(lookup_tag),
    .lookup_hit(cache_hit),
    .lookup_slot(cache_slot),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_tag(read_tag),
    .read_hit(read_hit),
    .read_data(read_data)
  );

  isq_operand u_operand (
    .clk(clk),
    .rst_n(rst_q),
    .rst_n_pin(rst_n),
    .scan_en(scan_en),
    .selected(selected),
    .cancel(cancel),
    .cache_miss(cache_miss),
    .kill_valid(kill_valid),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_tag(read_tag),
    .read_hit(read_hit),
    .read_data(read_data),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .payload_data(payload_data),
    .result_data(result_data),
    .iss_valid(iss_valid),
    .iss_dst_tag(iss_dst_tag),
    .iss_dst_valid(iss_dst_valid),
    .iss_payload(iss_payload),
    .iss_src0_data(iss_src0_data),
    .iss_src1_data(iss_src1_data),
    .iss_src0_fwd(iss_src0_fwd),
    .iss_src1_fwd(iss_src1_fwd)
  );

  isq_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_q),
    .rst_n_pin(rst_n),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_data(wb_data),
    .wb_reserve(wb_reserve),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_data(result_data),
    .reserve(reserve),
    .queue_result_valid(queue_result_valid),
    .queue_result_word(queue_result_word),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data)
  );

  // Build the queue and memories of each port
  for (genvar p = 0; p < 4; p++) begin : g_port
    isq_queue #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_q),
      .rst_n_pin(rst_n),
      .scan_en(scan_en),
      .pick_oldest(settings.pick_oldest),
      .holdoff_setting(settings.holdoff),
      .ageout_limit(settings.ageout),
      .alloc(alloc[p]),
      .alloc_entry(alloc_entry[p]),
      .alloc_index(alloc_index[p]),
      .occupancy(occupancy[p]),
      .reserve(reserve[p]),
      .hold(hold[p]),
      .bank_request(bank_request[p]),
      .bank_two_read(bank_two_read[p]),
      .hold_done(hold_done[p]),
      .bank_grant(bank_grant[p]),
      .select_tag(select_tag[p]),
      .select_pending(select_pending[p]),
      .select_valid(select_valid),
      .select_tags(select_tag),
      .kill_valid(kill_valid),
      .result_valid(queue_result_valid[p]),
      .result_word(queue_result_word[p]),
      .inserted(inserted),
      .inserted_slot(inserted_slot),
      .freed(freed),
      .consumer(consumer[p]),
      .selected(selected[p]),
      .cancel(cancel[p]),
      .cache_miss(cache_miss[p])
    );

    isq_bank_ram u_bank_ram (
      .clk(clk),
      .read_enable(bank_read_enable[p]),
      .read_address(bank_read_address[p]),
      .read_data(bank_read_data[p]),
      .write_enable(bank_write_enable[p]),
      .write_address(bank_write_address[p]),
      .write_data(bank_write_data[p])
    );

    isq_payload_ram u_payload_ram_lo (
      .clk(clk),
      .read_enable(selected[p].valid),
      .read_address(selected[p].index),
      .read_data(payload_data[p][PAYLOAD_HALF-1:0]),
      .write_enable(alloc[p]),
      .write_address(alloc_index[p]),
      .write_data(alloc_payload[p][PAYLOAD_HALF-1:0])
    );

    isq_payload_ram u_payload_ram_hi (
      .clk(clk),
      .read_enable(selected[p].valid),
      .read_address(selected[p].index),
      .read_data(payload_data[p][PAYLOAD_WIDTH-1:PAYLOAD_HALF]),
      .write_enable(alloc[p]),
      .write_address(alloc_index[p]),
      .write_data(alloc_payload[p][PAYLOAD_WIDTH-1:PAYLOAD_HALF])
    );

    // Check that no bank word is read on the edge on which it is written
    assert property (@(posedge clk) disable iff (!rst_q || !rst_n) !(bank_read_enable[p] && bank_write_enable[p] && bank_read_address[p] == bank_write_address[p]));
  end

endmodule
