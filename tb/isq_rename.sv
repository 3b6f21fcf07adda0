// Rename model of the dispatch link

class isq_rename;
  isq_random random;
  int next_id;

  // register state
  bit free_reg [256];
  bit readable [256];
  bit retired [256];
  bit preload_pending [256];
  bit write_outstanding [256];
  int readers [256];
  int written_cycle [256];
  int recent [$];
  int group_destinations [$];

  // random traffic mix in percent
  int source_percent;
  int destination_percent;
  int long_percent;
  int same_bank_percent;
  int recent_percent;
  int in_group_percent;
  int config_percent;
  int live_target;

  isq_op group [4];

  function new(isq_random random);
    this.random = random;
    next_id = 1;
    source_percent = 70;
    destination_percent = 85;
    long_percent = 15;
    same_bank_percent = 25;
    recent_percent = 60;
    in_group_percent = 0;
    config_percent = 0;
    live_target = 36;
    reset();
  endfunction

  function void reset();
    for (int t = 0; t < 256; t++) begin
      free_reg[t] = 1;
      readable[t] = 0;
      retired[t] = 0;
      preload_pending[t] = 0;
      write_outstanding[t] = 0;
      readers[t] = 0;
      written_cycle[t] = -1000;
    end
    recent.delete();
    group_destinations.delete();
    for (int k = 0; k < 4; k++)
      group[k] = null;
  endfunction

  // Fill unused tags with noise for the scheduler to ignore
  function isq_op new_op();
    isq_op op;
    bit [63:0] low;
    bit [63:0] high;
    bit [63:0] noise;
    op = new(next_id);
    low = random.next64();
    high = random.next64();
    noise = random.next64();
    op.payload = {high[27:0], low};
    op.payload[23:0] = next_id[23:0];
    op.src_tag[0] = noise[7:0];
    op.src_tag[1] = noise[15:8];
    op.dst_tag = noise[23:16];
    next_id++;
    return op;
  endfunction

  function isq_op new_config(int number, int value);
    isq_op op;
    op = new_op();
    op.is_config = 1;
    op.payload[3:0] = number[3:0];
    op.payload[19:4] = value[15:0];
    return op;
  endfunction

  function int find_free(int bank);
    int start;
    start = random.below(64);
    for (int i = 0; i < 64; i++) begin
      int tag;
      tag = bank * 64 + (start + i) % 64;
      if (free_reg[tag])
        return tag;
    end
    return -1;
  endfunction

  function void claim_destination(isq_op op, int tag);
    op.dst_tag = tag[7:0];
    op.dst_valid = 1;
    free_reg[tag] = 0;
    readable[tag] = 1;
    retired[tag] = 0;
    write_outstanding[tag] = 1;
    recent.push_back(tag);
    if (recent.size() > 16)
      void'(recent.pop_front());
  endfunction

  function void claim_preload(int tag);
    free_reg[tag] = 0;
    readable[tag] = 0;
    retired[tag] = 0;
    preload_pending[tag] = 1;
    write_outstanding[tag] = 1;
  endfunction

  // Map a register without a value since reset
  function void mark_undefined(int tag);
    free_reg[tag] = 0;
    readable[tag] = 1;
    retired[tag] = 0;
  endfunction

  function void add_source(isq_op op, int s, int tag);
    op.src_valid[s] = 1;
    op.src_tag[s] = tag[7:0];
    readers[tag]++;
  endfunction

  function void on_issue(isq_op op);
    for (int s = 0; s < 2; s++) begin
      if (op.src_valid[s])
        readers[op.src_tag[s]]--;
    end
  endfunction

  function void on_write(int tag, int c);
    write_outstanding[tag] = 0;
    written_cycle[tag] = c;
    if (preload_pending[tag]) begin
      preload_pending[tag] = 0;
      readable[tag] = 1;
    end
  endfunction

  function void retire(int tag);
    if (free_reg[tag])
      return;
    readable[tag] = 0;
    retired[tag] = 1;
  endfunction

  // Free a retired register once its writer passed W1 and its readers have issued
  function void update(int c);
    for (int t = 0; t < 256; t++) begin
      if (retired[t] && readers[t] == 0 && !write_outstanding[t] && written_cycle[t] <= c - 2) begin
        retired[t] = 0;
        free_reg[t] = 1;
      end
    end
  endfunction

  function int free_count(int bank);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if (free_reg[bank * 64 + i])
        count++;
    end
    return count;
  endfunction

  function int live_count(int bank);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if (readable[bank * 64 + i])
        count++;
    end
    return count;
  endfunction

  function bit is_recent(int tag);
    for (int i = 0; i < recent.size(); i++) begin
      if (recent[i] == tag)
        return 1;
    end
    return 0;
  endfunction

  function bit in_group(int tag);
    foreach (group_destinations[i]) begin
      if (group_destinations[i] == tag)
        return 1;
    end
    return 0;
  endfunction

  function void retire_one(int bank);
    int start;
    start = random.below(64);
    for (int i = 0; i < 64; i++) begin
      int tag;
      tag = bank * 64 + (start + i) % 64;
      if (readable[tag] && !is_recent(tag)) begin
        retire(tag);
        return;
      end
    end
  endfunction

  function int pick_source(int bank, bit allow_group);
    int start;
    int span;
    if (recent.size() > 0 && random.chance(recent_percent)) begin
      repeat (4) begin
        int tag;
        int depth;
        depth = recent.size() < 6 ? recent.size() : 6;
        tag = recent[recent.size() - 1 - random.below(depth)];
        if (readable[tag] && (bank < 0 || tag / 64 == bank) && (allow_group || !in_group(tag)))
          return tag;
      end
    end
    span = bank < 0 ? 256 : 64;
    start = random.below(span);
    for (int i = 0; i < span; i++) begin
      int tag;
      tag = (bank < 0 ? 0 : bank * 64) + (start + i) % span;
      if (readable[tag] && (allow_group || !in_group(tag)))
        return tag;
    end
    return -1;
  endfunction

  function int setting_value(int number);
    case (number)
      4: return random.below(16);
      5: return random.range(1, 15);
      default: return random.chance(80) ? random.below(4) : random.below(65536);
    endcase
  endfunction

  function void config_group();
    int count;
    for (int k = 0; k < 4; k++)
      group[k] = null;
    count = random.range(1, 3);
    for (int n = 0; n < count; n++) begin
      int number;
      number = random.chance(90) ? random.below(6) : random.range(6, 15);
      group[random.below(4)] = new_config(number, setting_value(number));
    end
  endfunction

  function void random_group(int c);
    bit [3:0] lanes;
    bit [3:0] banks_used;
    int count;
    update(c);
    group_destinations.delete();
    for (int k = 0; k < 4; k++)
      group[k] = null;
    if (random.chance(config_percent)) begin
      config_group();
      return;
    end

    lanes = 0;
    count = random.range(1, 4);
    while ($countones(lanes) < count)
      lanes[random.below(4)] = 1;
    banks_used = 0;
    for (int k = 0; k < 4; k++) begin
      isq_op op;
      bit allow_group;
      if (!lanes[k])
        continue;
      op = new_op();
      allow_group = random.chance(in_group_percent);

      // Pick sources before the destination, so that an op never reads its own
      for (int s = 0; s < 2; s++) begin
        if (random.chance(source_percent)) begin
          int tag;
          if (s == 1 && op.src_valid[0] && random.chance(same_bank_percent))
            tag = pick_source(int'(op.src_tag[0][7:6]), allow_group);
          else
            tag = pick_source(-1, allow_group);
          if (tag >= 0)
            add_source(op, s, tag);
        end
      end

      if (random.chance(destination_percent)) begin
        int first;
        first = random.below(4);
        for (int i = 0; i < 4; i++) begin
          int bank;
          int tag;
          bank = (first + i) % 4;
          if (banks_used[bank])
            continue;
          tag = find_free(bank);
          if (tag < 0)
            continue;
          claim_destination(op, tag);
          banks_used[bank] = 1;
          group_destinations.push_back(tag);
          op.long_op = random.chance(long_percent);
          if (live_count(bank) > live_target)
            retire_one(bank);
          break;
        end
      end else begin
        op.long_op = random.chance(3);
      end
      group[k] = op;
    end
  endfunction
endclass
