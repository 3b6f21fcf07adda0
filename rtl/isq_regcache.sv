// Register cache

module isq_regcache
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic scan_en,

  // Settings
  input  logic [1:0] insertion,
  input  logic replace_fifo,

  // Writebacks in W1
  input  logic [PORTS-1:0] result_valid,
  input  tag_t [PORTS-1:0] result_tag,
  input  data_t [PORTS-1:0] result_data,
  input  logic [PORTS-1:0] consumer,
  output logic [PORTS-1:0] inserted,
  output slot_t [PORTS-1:0] inserted_slot,
  output logic [SLOTS-1:0] freed,

  // Tag lookups at D1
  input  tag_t [2*LANES-1:0] lookup_tag,
  output logic [2*LANES-1:0] lookup_hit,
  output slot_t [2*LANES-1:0] lookup_slot,

  // Reads in R, two per port
  input  logic [2*PORTS-1:0] read_enable,
  input  slot_t [2*PORTS-1:0] read_slot,
  input  tag_t [2*PORTS-1:0] read_tag,
  output logic [2*PORTS-1:0] read_hit,
  output data_t [2*PORTS-1:0] read_data
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // Locate the pair i < j in the use order
  function automatic int pair_index(int i, int j);
    return i * SLOTS - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [SLOTS-1:0] valid;
  tag_t [SLOTS-1:0] tag;
  data_t [SLOTS-1:0] data;

  // Use order for replacement
  // Bit (i, j), for i < j, is set when entry i was used before entry j.
  logic [PAIRS-1:0] use_order;

  // Expand the use order into a full matrix
  // older_than[i][j] is set when entry j was used before entry i.
  logic [SLOTS-1:0] older_than [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          older_than[i][j] = use_order[pair_index(j, i)];
        end else if (j > i) begin
          older_than[i][j] = !use_order[pair_index(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // Encode a one-hot slot vector
  function automatic slot_t encode(logic [SLOTS-1:0] onehot);
    slot_t slot;
    for (int b = 0; b < SLOT_WIDTH; b++) begin
      logic [SLOTS-1:0] mask;
      for (int i = 0; i < SLOTS; i++) begin
        mask[i] = ((i >> b) & 1) == 1;
      end
      slot[b] = |(onehot & mask);
    end
    return slot;
  endfunction

  // Merge two counts in thermometer code
  // Bit k of a count is set when the count is at least k + 1.
  function automatic logic [3:0] merge_count(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  // Count set bits up to four
  // The count is built as a balanced tree, because a serial sum would sit on the writeback path.
  function automatic logic [3:0] count_to_four(logic [SLOTS-1:0] bits);
    logic [3:0] level [SLOTS];
    for (int i = 0; i < SLOTS; i++) begin
      level[i] = {3'b000, bits[i]};
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = merge_count(level[2*i], level[2*i+1]);
      end
    end
    return level[0];
  endfunction

  // Match the writebacks against the entries
  logic [PORTS-1:0][SLOTS-1:0] hit;
  logic [SLOTS-1:0] hit_any;
  logic [PORTS-1:0] hit_port;
  slot_t [PORTS-1:0] hit_slot;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int i = 0; i < SLOTS; i++) begin
        hit[q][i] = result_valid[q] && valid[i] && tag[i] == result_tag[q];
      end
      hit_slot[q] = encode(hit[q]);
      hit_port[q] = |hit[q];
    end
    hit_any = hit[0] | hit[1] | hit[2] | hit[3];
  end

  // Rank the entries that no writeback hits
  // Invalid entries come first by number, then valid entries by use order.
  logic [SLOTS-1:0][SLOTS-1:0] ahead;
  logic [PORTS-1:0][SLOTS-1:0] ranked;
  slot_t [PORTS-1:0] ranked_slot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [3:0] count;
      for (int j = 0; j < SLOTS; j++) begin
        if (j == i) begin
          ahead[i][j] = 1'b0;
        end else if (!valid[j]) begin
          ahead[i][j] = !hit_any[j] && (valid[i] || j < i);
        end else begin
          ahead[i][j] = !hit_any[j] && valid[i] && older_than[i][j];
        end
      end
      count = count_to_four(ahead[i]);
      ranked[0][i] = !hit_any[i] && !count[0];
      ranked[1][i] = !hit_any[i] && count[0] && !count[1];
      ranked[2][i] = !hit_any[i] && count[1] && !count[2];
      ranked[3][i] = !hit_any[i] && count[2] && !count[3];
    end
    for (int k = 0; k < PORTS; k++) begin
      ranked_slot[k] = encode(ranked[k]);
    end
  end

  // Decide the insertions
  // Only this step waits for the consumer search of the queues, the latest signal of the writeback path.
  logic [PORTS-1:0] take;
  logic [PORTS-1:0] insert_new;
  logic [PORTS-1:0][1:0] insert_order;
  logic [PORTS-1:0] rank_used;

  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int q = 0; q < PORTS; q++) begin
      take[q] = insertion == INSERT_ALL || (insertion == INSERT_WAITING && consumer[q]);
      insert_new[q] = result_valid[q] && take[q] && !hit_port[q];
      insert_order[q] = count[1:0];
      count = count + 3'(insert_new[q]);
    end
    for (int k = 0; k < PORTS; k++) begin
      rank_used[k] = count > 3'(k);
    end
  end

  // Give the n-th new insertion in port order the entry of rank n
  logic [PORTS-1:0][SLOTS-1:0] write_port;
  logic [SLOTS-1:0] write;
  logic [SLOTS-1:0] invalidate;

  always_comb begin
    logic [SLOTS-1:0] evict;
    evict = '0;
    write = '0;
    invalidate = '0;
    for (int k = 0; k < PORTS; k++) begin
      evict = evict | (ranked[k] & {SLOTS{rank_used[k]}});
    end
    for (int q = 0; q < PORTS; q++) begin
      write_port[q] = (hit[q] & {SLOTS{take[q]}}) | (ranked[insert_order[q]] & {SLOTS{insert_new[q]}});
      invalidate = invalidate | (hit[q] & {SLOTS{!take[q]}});
      inserted[q] = result_valid[q] && take[q];
      inserted_slot[q] = hit_port[q] ? hit_slot[q] : ranked_slot[insert_order[q]];
    end
    write = evict;
    for (int q = 0; q < PORTS; q++) begin
      write = write | (hit[q] & {SLOTS{take[q]}});
    end
    freed = invalidate | (evict & valid);
  end

  // Look up the sources of the dispatch group
  // A slot that this cycle's writebacks free does not count as a hit.
  always_comb begin
    for (int s = 0; s < 2 * LANES; s++) begin
      logic [SLOTS-1:0] match;
      for (int i = 0; i < SLOTS; i++) begin
        match[i] = valid[i] && tag[i] == lookup_tag[s];
      end
      match = match & ~freed;
      lookup_hit[s] = |match;
      lookup_slot[s] = encode(match);
    end
  end

  // Read by slot and compare the tag
  logic [SLOTS-1:0] read_touch;

  always_comb begin
    for (int r = 0; r < 2 * PORTS; r++) begin
      read_hit[r] = read_enable[r] && valid[read_slot[r]] && tag[read_slot[r]] == read_tag[r];
      read_data[r] = data[read_slot[r]];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2*PORTS-1:0] reader;
      for (int r = 0; r < 2 * PORTS; r++) begin
        reader[r] = read_hit[r] && read_slot[r] == slot_t'(i);
      end
      read_touch[i] = |reader;
    end
  end

  // Write the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= write | (valid & ~invalidate);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic entry_clk;
    tag_t tag_next;
    data_t data_next;

    always_comb begin
      tag_next = '0;
      data_next = '0;
      for (int q = 0; q < PORTS; q++) begin
        tag_next = tag_next | (write_port[q][i] ? result_tag[q] : '0);
        data_next = data_next | (write_port[q][i] ? result_data[q] : '0);
      end
    end

    tag_t tag_q;
    data_t data_q;

    isq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= tag_next;
      data_q <= data_next;
    end

    assign tag[i] = tag_q;
    assign data[i] = data_q;
  end

  // Move used entries behind the others
  logic [SLOTS-1:0] touch;

  assign touch = write | (replace_fifo ? '0 : read_touch);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (!rst_n) begin
          use_order[pair_index(i, j)] <= 1'b1;
        end else if (touch[i] && !touch[j]) begin
          use_order[pair_index(i, j)] <= 1'b0;
        end else if (touch[j] && !touch[i]) begin
          use_order[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Check ranks, writers and unique tags
  for (genvar k = 0; k < PORTS; k++) begin : g_check_rank
    assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) $onehot(ranked[k]));
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_check_slot
    logic [PORTS-1:0] writers;
    for (genvar q = 0; q < PORTS; q++) begin : g_writer
      assign writers[q] = write_port[q][i];
    end
    assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) $onehot0(writers));
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) !(valid[i] && valid[j] && tag[i] == tag[j]));
    end
  end

endmodule
