// Issue queue of one port

module isq_queue
  import isq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic scan_en,

  // Settings
  input  logic pick_oldest,
  input  logic [3:0] holdoff_setting,
  input  logic [3:0] ageout_limit,

  // Allocation at D1
  input  logic alloc,
  input  entry_t alloc_entry,
  output logic [INDEX_WIDTH-1:0] alloc_index,
  output logic [COUNT_WIDTH-1:0] occupancy,

  // Pick and bank request in S
  input  logic reserve,
  input  logic hold,
  output logic [PORTS-1:0] bank_request,
  output logic bank_two_read,
  output logic hold_done,
  input  logic bank_grant,
  output tag_t select_tag,
  output logic select_pending,

  // Broadcasts of every port
  input  logic [PORTS-1:0] select_valid,
  input  tag_t [PORTS-1:0] select_tags,
  input  logic [PORTS-1:0] kill_valid,
  input  logic [PORTS-1:0] result_valid,
  input  word_t [PORTS-1:0] result_word,
  input  logic [PORTS-1:0] inserted,
  input  slot_t [PORTS-1:0] inserted_slot,
  input  logic [SLOTS-1:0] freed,
  output logic [PORTS-1:0] consumer,

  // Selected op in R
  output selected_t selected,
  input  logic cancel,
  input  logic [SOURCES-1:0] cache_miss
);

  localparam int N = QUEUE_DEPTH;
  localparam int PAIRS = N * (N - 1) / 2;

  // Locate the pair i < j in the age order
  function automatic int pair_index(int i, int j);
    return i * N - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // Encode a one-hot entry vector
  function automatic logic [INDEX_WIDTH-1:0] encode(logic [N-1:0] onehot);
    logic [INDEX_WIDTH-1:0] index;
    for (int b = 0; b < INDEX_WIDTH; b++) begin
      logic [N-1:0] mask;
      for (int i = 0; i < N; i++) begin
        mask[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

  // Entry fields as vectors across the entries
  logic [N-1:0] valid;
  logic [N-1:0] inflight;
  logic [N-1:0] holdoff_done;
  logic [N-1:0] dst_valid;
  logic [N-1:0] long_op;
  logic [N-1:0] same_bank;
  logic [TAG_WIDTH-1:0][N-1:0] dst_tag;
  logic [SOURCES-1:0][N-1:0] src_used;
  logic [SOURCES-1:0][N-1:0] src_ready;
  logic [SOURCES-1:0][N-1:0] src_cached;
  logic [SOURCES-1:0][N-1:0] bank_need;
  logic [SOURCES-1:0][TAG_WIDTH-1:0][N-1:0] src_tag;
  logic [SOURCES-1:0][2:0][N-1:0] src_age;
  logic [SOURCES-1:0][SLOT_WIDTH-1:0][N-1:0] src_slot;
  logic [PORTS-1:0][N-1:0] bank_set;
  logic [PORTS-1:0][N-1:0] waiting;

  // Age order behind the queue's clock gate
  // Bit (i, j), for i < j, is set when entry i is older than entry j.
  logic [PAIRS-1:0] age_order;

  // Port state
  logic [N-1:0] held;
  logic force_oldest;
  logic [3:0] passed_count;
  logic selected_valid;
  logic selected_first;
  logic [N-1:0] selected_entry;
  selected_t selected_fields;

  // Find the lowest free entry
  logic [N-1:0] first_free;
  logic [N-1:0] alloc_onehot;
  logic alloc_any;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [N-1:0] lower;
      lower = '0;
      for (int j = 0; j < i; j++) begin
        lower[j] = 1'b1;
      end
      first_free[i] = !valid[i] && (&(valid | ~lower));
    end
  end

  assign alloc_onehot = first_free & {N{alloc}};
  assign alloc_any = |alloc_onehot;
  assign alloc_index = encode(first_free);

  // Decode the wake port of each new source, empty for an unused source
  // Entries keep the port one-hot, so that the broadcast compares select by a
  // flop rather than through a decoder on the wakeup path.
  logic [SOURCES-1:0][PORTS-1:0] alloc_wake;

  always_comb begin
    for (int n = 0; n < SOURCES; n++) begin
      alloc_wake[n] = '0;
      alloc_wake[n][alloc_entry.source[n].tag[7:6]] = alloc_entry.source[n].used;
    end
  end

  // Expand the age order into a full matrix
  // older_than[i][j] is set when entry j is older than entry i.
  logic [N-1:0] older_than [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          older_than[i][j] = age_order[pair_index(j, i)];
        end else if (j > i) begin
          older_than[i][j] = !age_order[pair_index(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // Classify entries for the pick
  logic [N-1:0] one_cycle;
  logic [N-1:0] candidate;
  logic [N-1:0] bank_free;
  logic [N-1:0] two_read;

  assign one_cycle = dst_valid & ~long_op;
  assign candidate = valid & ~inflight & holdoff_done & src_ready[0] & src_ready[1] & ~(one_cycle & {N{reserve}});
  assign bank_free = candidate & ~bank_need[0] & ~bank_need[1];
  assign two_read = bank_need[0] & bank_need[1] & same_bank;

  // Pick the oldest candidate and the oldest candidate without a bank read
  logic [N-1:0] oldest;
  logic [N-1:0] oldest_bank_free;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = candidate[i] && !(|(candidate & older_than[i]));
      oldest_bank_free[i] = bank_free[i] && !(|(bank_free & older_than[i]));
    end
  end

  // Choose between the two candidates
  logic any_candidate;
  logic use_oldest;
  logic [N-1:0] chosen;

  assign any_candidate = |candidate;
  assign use_oldest = pick_oldest || force_oldest || !(|bank_free);
  assign chosen = hold ? held : (use_oldest ? oldest : oldest_bank_free);

  // Request banks for the oldest candidate
  logic chosen_two_read;

  always_comb begin
    for (int b = 0; b < PORTS; b++) begin
      bank_request[b] = !hold && use_oldest && (|(oldest & bank_set[b]));
    end
  end

  assign chosen_two_read = !hold && use_oldest && (|(oldest & two_read));
  assign bank_two_read = chosen_two_read;

  // Read the destination tag before the grant is known
  logic chosen_one_cycle;

  always_comb begin
    for (int b = 0; b < TAG_WIDTH; b++) begin
      select_tag[b] = |(chosen & dst_tag[b]);
    end
  end

  assign chosen_one_cycle = |(chosen & one_cycle);
  assign select_pending = (hold || any_candidate) && chosen_one_cycle && !chosen_two_read && !(hold && reserve);

  // Qualify the pick with the grant
  logic select_now;
  logic enter_hold;

  assign select_now = hold ? !(reserve && chosen_one_cycle) : (any_candidate && bank_grant && !chosen_two_read);
  assign enter_hold = chosen_two_read && bank_grant;
  assign hold_done = hold && select_now;

  // Keep the op that reads one bank twice
  always_ff @(posedge clk) begin
    if (enter_hold) begin
      held <= oldest;
    end
  end

  // Count cycles in which the oldest candidate is passed over
  logic oldest_taken;
  logic [4:0] passed_next;

  assign oldest_taken = !hold && ((select_now && (use_oldest || (|(oldest & bank_free)))) || enter_hold);
  assign passed_next = {1'b0, passed_count} + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || pick_oldest || ageout_limit == 4'd0) begin
      force_oldest <= 1'b0;
      passed_count <= '0;
    end else if (oldest_taken) begin
      force_oldest <= 1'b0;
      passed_count <= '0;
    end else if (!hold && any_candidate && !force_oldest) begin
      force_oldest <= passed_next >= {1'b0, ageout_limit};
      passed_count <= passed_next[3:0];
    end
  end

  // Read the chosen entry's fields for R
  selected_t pick_fields;

  always_comb begin
    pick_fields = '0;
    pick_fields.index = encode(chosen);
    pick_fields.second_read = hold;
    pick_fields.dst_valid = |(chosen & dst_valid);
    pick_fields.long_op = |(chosen & long_op);
    for (int b = 0; b < TAG_WIDTH; b++) begin
      pick_fields.dst_tag[b] = |(chosen & dst_tag[b]);
    end
    for (int n = 0; n < SOURCES; n++) begin
      pick_fields.source[n].used = |(chosen & src_used[n]);
      pick_fields.source[n].cached = |(chosen & src_cached[n]);
      pick_fields.bank_read[n] = |(chosen & bank_need[n]);
      for (int b = 0; b < TAG_WIDTH; b++) begin
        pick_fields.source[n].tag[b] = |(chosen & src_tag[n][b]);
      end
      for (int b = 0; b < 3; b++) begin
        pick_fields.source[n].age[b] = |(chosen & src_age[n][b]);
      end
      for (int b = 0; b < SLOT_WIDTH; b++) begin
        pick_fields.source[n].slot[b] = |(chosen & src_slot[n][b]);
      end
    end
    if (hold) begin
      pick_fields.bank_read = 2'b10;
    end else if (chosen_two_read) begin
      pick_fields.bank_read = 2'b01;
    end
  end

  // Register the selected op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      selected_first <= 1'b0;
    end else begin
      selected_valid <= select_now;
      selected_first <= enter_hold;
    end
  end

  always_ff @(posedge clk) begin
    selected_fields <= pick_fields;
    selected_entry <= chosen;
  end

  always_comb begin
    selected = selected_fields;
    selected.valid = selected_valid;
    selected.first_read = selected_first;
  end

  // Decide each entry's fate in R
  logic [N-1:0] in_read;
  logic [N-1:0] leaves;

  assign in_read = selected_entry & {N{selected_valid}};
  assign leaves = in_read & {N{!cancel}};

  // Keep each entry
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic valid_q;
    logic inflight_q;
    logic [3:0] holdoff_q;
    logic [SOURCES-1:0][PORTS-1:0] wake_q;
    word_t [SOURCES-1:0] word_q;
    age_t [SOURCES-1:0] age_q;
    logic [SOURCES-1:0] cached_q;
    slot_t [SOURCES-1:0] slot_q;
    logic [SOURCES-1:0] need_q;
    tag_t dst_tag_q;
    logic dst_valid_q;
    logic long_q;
    logic same_bank_q;
    logic [SOURCES-1:0] used;
    tag_t [SOURCES-1:0] tag;
    logic [SOURCES-1:0] select_match;
    logic [SOURCES-1:0] w1_match;
    logic [SOURCES-1:0] kill_match;
    age_t [SOURCES-1:0] age_next;
    logic [SOURCES-1:0] cached_next;
    slot_t [SOURCES-1:0] slot_next;
    logic [SOURCES-1:0] used_next;

    // Rebuild each source's tag from its wake port and word
    always_comb begin
      for (int n = 0; n < SOURCES; n++) begin
        used[n] = |wake_q[n];
        tag[n] = {wake_q[n][2] || wake_q[n][3], wake_q[n][1] || wake_q[n][3], word_q[n]};
      end
    end

    // Match each source against the broadcasts of its wake port
    always_comb begin
      for (int n = 0; n < SOURCES; n++) begin
        word_t select_word;
        word_t written_word;
        select_word = '0;
        written_word = '0;
        for (int q = 0; q < PORTS; q++) begin
          select_word = select_word | (wake_q[n][q] ? select_tags[q][5:0] : '0);
          written_word = written_word | (wake_q[n][q] ? result_word[q] : '0);
        end
        select_match[n] = (|(wake_q[n] & select_valid)) && select_word == word_q[n];
        w1_match[n] = (|(wake_q[n] & result_valid)) && written_word == word_q[n];
        kill_match[n] = (|(wake_q[n] & kill_valid)) && age_q[n] == AGE_FORWARD_1;
      end
    end

    // Compute the next source state
    // A kill needs no tag compare, because a source at age 1 was woken by the op now in R on its wake port.
    always_comb begin
      for (int n = 0; n < SOURCES; n++) begin
        logic freed_hit;
        logic read_miss;
        freed_hit = freed[slot_q[n]];
        read_miss = in_read[i] && cache_miss[n];
        used_next[n] = alloc_onehot[i] ? alloc_entry.source[n].used : used[n];
        if (alloc_onehot[i]) begin
          age_next[n] = alloc_entry.source[n].age;
          cached_next[n] = alloc_entry.source[n].cached;
          slot_next[n] = alloc_entry.source[n].slot;
        end else if (w1_match[n]) begin
          age_next[n] = AGE_WRITTEN;
          cached_next[n] = |(wake_q[n] & inserted);
          slot_next[n] = '0;
          for (int q = 0; q < PORTS; q++) begin
            slot_next[n] = slot_next[n] | (wake_q[n][q] ? inserted_slot[q] : '0);
          end
        end else if (select_match[n]) begin
          age_next[n] = AGE_FORWARD_1;
          cached_next[n] = 1'b0;
          slot_next[n] = slot_q[n];
        end else begin
          if (kill_match[n]) begin
            age_next[n] = AGE_WAITING;
          end else if (age_q[n] != AGE_WAITING && age_q[n] != AGE_WRITTEN) begin
            age_next[n] = age_q[n] + 3'd1;
          end else begin
            age_next[n] = age_q[n];
          end
          cached_next[n] = cached_q[n] && !freed_hit && !read_miss;
          slot_next[n] = slot_q[n];
        end
      end
    end

    // Reset only the valid bit
    // The other fields are written on allocation and read only while the entry is valid.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= alloc_onehot[i] || (valid_q && !leaves[i]);
      end
    end

    always_ff @(posedge clk) begin
      inflight_q <= !alloc_onehot[i] && ((inflight_q && !in_read[i]) || (select_now && chosen[i]));
      if (alloc_onehot[i]) begin
        holdoff_q <= '0;
      end else if (in_read[i] && cancel) begin
        holdoff_q <= holdoff_setting;
      end else if (holdoff_q != 4'd0) begin
        holdoff_q <= holdoff_q - 4'd1;
      end
      age_q <= age_next;
      cached_q <= cached_next;
      slot_q <= slot_next;
      for (int n = 0; n < SOURCES; n++) begin
        need_q[n] <= used_next[n] && age_next[n] == AGE_WRITTEN && !cached_next[n];
      end
    end

    // Write the static fields on allocation
    isq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(alloc_onehot[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      wake_q <= alloc_wake;
      word_q <= {alloc_entry.source[1].tag[5:0], alloc_entry.source[0].tag[5:0]};
      dst_tag_q <= alloc_entry.dst_tag;
      dst_valid_q <= alloc_entry.dst_valid;
      long_q <= alloc_entry.long_op;
      same_bank_q <= alloc_entry.same_bank;
    end

    // Spread the fields into the vectors over entries
    assign valid[i] = valid_q;
    assign inflight[i] = inflight_q;
    assign holdoff_done[i] = holdoff_q == 4'd0;
    assign dst_valid[i] = dst_valid_q;
    assign long_op[i] = long_q;
    assign same_bank[i] = same_bank_q;

    for (genvar b = 0; b < TAG_WIDTH; b++) begin : g_dst_bit
      assign dst_tag[b][i] = dst_tag_q[b];
    end

    for (genvar n = 0; n < SOURCES; n++) begin : g_source
      assign src_used[n][i] = used[n];
      assign src_ready[n][i] = age_q[n] != AGE_WAITING;
      assign src_cached[n][i] = cached_q[n];
      assign bank_need[n][i] = need_q[n];
      for (genvar b = 0; b < TAG_WIDTH; b++) begin : g_tag_bit
        assign src_tag[n][b][i] = tag[n][b];
      end
      for (genvar b = 0; b < 3; b++) begin : g_age_bit
        assign src_age[n][b][i] = age_q[n][b];
      end
      for (genvar b = 0; b < SLOT_WIDTH; b++) begin : g_slot_bit
        assign src_slot[n][b][i] = slot_q[n][b];
      end
    end

    for (genvar q = 0; q < PORTS; q++) begin : g_wake_port
      assign bank_set[q][i] = (need_q[0] && wake_q[0][q]) || (need_q[1] && wake_q[1][q]);
      assign waiting[q][i] = valid_q && ((w1_match[0] && wake_q[0][q]) || (w1_match[1] && wake_q[1][q]));
    end
  end

  // Flag waiting consumers of each writeback for the cache
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      consumer[q] = |waiting[q];
    end
  end

  // Make each new entry younger than every other
  logic age_clk;

  isq_clock_gate u_age_gate (
    .clk(clk),
    .enable(alloc_any),
    .scan_en(scan_en),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (alloc_onehot[j]) begin
          age_order[pair_index(i, j)] <= 1'b1;
        end else if (alloc_onehot[i]) begin
          age_order[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Count valid entries
  // The count one up and one down are formed from flops, so that the late
  // cancel in R only chooses between them instead of entering an adder.
  logic [COUNT_WIDTH-1:0] occupancy_up;
  logic [COUNT_WIDTH-1:0] occupancy_down;
  logic leave_any;

  assign occupancy_up = occupancy + COUNT_WIDTH'(1);
  assign occupancy_down = occupancy - COUNT_WIDTH'(1);
  assign leave_any = selected_valid && !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (alloc_any && !leave_any) begin
      occupancy <= occupancy_up;
    end else if (leave_any && !alloc_any) begin
      occupancy <= occupancy_down;
    end
  end

  // Check the allocation and pick rules
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) alloc |-> alloc_any);
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) $onehot0(chosen));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) selected_valid |-> $onehot(selected_entry));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) select_now && reserve |-> !chosen_one_cycle);

endmodule
