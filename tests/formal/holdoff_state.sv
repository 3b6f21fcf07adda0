// Queue against its hold-off mutant, register by register

`include "queue_gates.svh"

module holdoff_state
  import isq_pkg::*;
(
`include "queue_inputs.svh"
);

  localparam int N = 16;
  localparam int MUTATED_ENTRY = 13;

  // Outputs of each copy
  typedef struct packed {
    logic [INDEX_WIDTH-1:0] alloc_index;
    logic [COUNT_WIDTH-1:0] occupancy;
    logic [PORTS-1:0] bank_request;
    logic bank_two_read;
    logic hold_done;
    tag_t select_tag;
    logic select_pending;
    logic [PORTS-1:0] consumer;
    selected_t selected;
  } outputs_t;

  outputs_t real_out;
  outputs_t mutant_out;

  isq_queue u_real (
    .clk, .rst_n, .rst_n_pin, .scan_en(1'b0),
    .pick_oldest, .holdoff_setting, .ageout_limit,
    .alloc, .alloc_entry, .alloc_index(real_out.alloc_index), .occupancy(real_out.occupancy),
    .reserve, .hold, .bank_request(real_out.bank_request), .bank_two_read(real_out.bank_two_read),
    .hold_done(real_out.hold_done), .bank_grant,
    .select_tag(real_out.select_tag), .select_pending(real_out.select_pending),
    .select_valid, .select_tags, .kill_valid, .result_valid, .result_word,
    .inserted, .inserted_slot, .freed, .consumer(real_out.consumer),
    .selected(real_out.selected), .cancel, .cache_miss
  );

  isq_queue_holdoff u_mutant (
    .clk, .rst_n, .rst_n_pin, .scan_en(1'b0),
    .pick_oldest, .holdoff_setting, .ageout_limit,
    .alloc, .alloc_entry, .alloc_index(mutant_out.alloc_index), .occupancy(mutant_out.occupancy),
    .reserve, .hold, .bank_request(mutant_out.bank_request), .bank_two_read(mutant_out.bank_two_read),
    .hold_done(mutant_out.hold_done), .bank_grant,
    .select_tag(mutant_out.select_tag), .select_pending(mutant_out.select_pending),
    .select_valid, .select_tags, .kill_valid, .result_valid, .result_word,
    .inserted, .inserted_slot, .freed, .consumer(mutant_out.consumer),
    .selected(mutant_out.selected), .cancel, .cache_miss
  );

  // Compare the port state and the clock gates
  logic [10:0] port_differs;

  assign port_differs = {
    real_out != mutant_out,
    u_real.age_order != u_mutant.age_order,
    u_real.u_age_gate.u_icg.enable_latch != u_mutant.u_age_gate.u_icg.enable_latch,
    u_real.held != u_mutant.held,
    u_real.force_oldest != u_mutant.force_oldest,
    u_real.passed_count != u_mutant.passed_count,
    u_real.selected_valid != u_mutant.selected_valid,
    u_real.selected_first != u_mutant.selected_first,
    u_real.selected_entry != u_mutant.selected_entry,
    u_real.selected_fields != u_mutant.selected_fields,
    u_real.occupancy != u_mutant.occupancy
  };

  // Compare every entry
  // The count of the mutated entry is compared only while the entry is valid.
  logic [N-1:0][13:0] entry_differs;

  for (genvar i = 0; i < N; i++) begin : g_entry
    assign entry_differs[i] = {
      u_real.g_entry[i].valid_q != u_mutant.g_entry[i].valid_q,
      u_real.g_entry[i].inflight_q != u_mutant.g_entry[i].inflight_q,
      u_real.g_entry[i].holdoff_q != u_mutant.g_entry[i].holdoff_q
        && (i != MUTATED_ENTRY || u_real.g_entry[i].valid_q),
      u_real.g_entry[i].wake_q != u_mutant.g_entry[i].wake_q,
      u_real.g_entry[i].word_q != u_mutant.g_entry[i].word_q,
      u_real.g_entry[i].age_q != u_mutant.g_entry[i].age_q,
      u_real.g_entry[i].cached_q != u_mutant.g_entry[i].cached_q,
      u_real.g_entry[i].slot_q != u_mutant.g_entry[i].slot_q,
      u_real.g_entry[i].need_q != u_mutant.g_entry[i].need_q,
      u_real.g_entry[i].dst_tag_q != u_mutant.g_entry[i].dst_tag_q,
      u_real.g_entry[i].dst_valid_q != u_mutant.g_entry[i].dst_valid_q,
      u_real.g_entry[i].long_q != u_mutant.g_entry[i].long_q,
      u_real.g_entry[i].same_bank_q != u_mutant.g_entry[i].same_bank_q,
      u_real.g_entry[i].u_entry_gate.u_icg.enable_latch != u_mutant.g_entry[i].u_entry_gate.u_icg.enable_latch
    };
  end

  // Compare the gates of the entry state and the held op, where the queue has them
  logic [N-1:0] state_gate_differs;
  logic held_gate_differs;

`ifdef QUEUE_STATE_GATE
  for (genvar i = 0; i < N; i++) begin : g_state_gate
    assign state_gate_differs[i] =
        u_real.g_entry[i].u_state_gate.u_icg.enable_latch != u_mutant.g_entry[i].u_state_gate.u_icg.enable_latch;
  end
`else
  assign state_gate_differs = '0;
`endif

`ifdef QUEUE_HELD_GATE
  assign held_gate_differs = u_real.u_held_gate.u_icg.enable_latch != u_mutant.u_held_gate.u_icg.enable_latch;
`else
  assign held_gate_differs = 1'b0;
`endif

  always_comb begin
    assert (port_differs == '0 && entry_differs == '0 && state_gate_differs == '0 && !held_gate_differs);
  end

endmodule
