// Issue scheduler reference model

class isq_op;
  int id;
  bit is_config;
  bit [7:0] src_tag [2];
  bit src_valid [2];
  bit [7:0] dst_tag;
  bit dst_valid;
  bit long_op;
  bit [91:0] payload;

  // cycles from issue to wb_reserve and issue cycles above the earliest, set by a test or -1
  int reserve_delay;
  int expected_extra;

  int transfer_cycle;
  int port;
  bit [3:0] group_ports;
  isq_op producer [2];
  bit source_defined [2];
  bit [63:0] source_value [2];
  int issue_cycle;
  int writeback_cycle;
  bit [63:0] result;
  bit overdue;

  function new(int id);
    this.id = id;
    reserve_delay = -1;
    expected_extra = -1;
    transfer_cycle = -1;
    port = -1;
    issue_cycle = -1;
    writeback_cycle = -1;
  endfunction

  function bit one_cycle();
    return dst_valid && !long_op;
  endfunction

  // Compute the earliest uncontended issue, or -1 while a producer is outstanding
  function int earliest_issue();
    int earliest;
    earliest = transfer_cycle + 5;
    for (int s = 0; s < 2; s++) begin
      if (src_valid[s] && producer[s] != null) begin
        int available;
        if (producer[s].long_op) begin
          if (producer[s].writeback_cycle < 0)
            return -1;
          available = producer[s].writeback_cycle + 5;
        end else begin
          if (producer[s].issue_cycle < 0)
            return -1;
          available = producer[s].issue_cycle + 1;
        end
        if (available > earliest)
          earliest = available;
      end
    end
    return earliest;
  endfunction
endclass

class isq_ref_model;
  int cycle;
  int errors;
  int checking_from;

  // settings
  int steering_mode;
  int pick_preference;
  int insertion_policy;
  int replacement_policy;
  int replay_holdoff;
  int ageout_limit;

  // ops since the last reset
  isq_op ops [int];
  bit dropped [int];
  isq_op pending [$];
  isq_op unsteered [$];

  // registers in dispatch order
  isq_op last_writer [256];
  bit reg_defined [256];
  bit [63:0] reg_value [256];
  int reg_write_cycle [256];
  int reg_readers [256];

  bit reset_pin [int];
  bit reserve_taken [4][int];

  // issue outputs held while iss_valid is 0
  bit held_known [4];
  logic [7:0] held_dst_tag [4];
  logic held_dst_valid [4];
  logic [91:0] held_payload [4];
  logic [63:0] held_data0 [4];
  logic [63:0] held_data1 [4];
  logic held_fwd0 [4];
  logic held_fwd1 [4];

  // queue depth as far as disp_ready shows it
  int depth_low;
  int depth_high;
  bit depth_failed;

  int watch_limit;
  int stall_limit;
  bit stall_failed;
  int last_issue;
  int issued_total;
  int transferred_total;
  int max_ready_latency;

  // steady window of the workload
  int window_start;
  int window_end;
  int window_issued;
  int window_latency;

  // Set every counter here: a gate-level run may start the bench's variables at random
  function new();
    cycle = 0;
    errors = 0;
    depth_failed = 0;
    stall_failed = 0;
    issued_total = 0;
    transferred_total = 0;
    max_ready_latency = 0;
    window_issued = 0;
    window_latency = 0;
    checking_from = 1 << 30;
    depth_low = 16;
    depth_high = 32;
    watch_limit = 200;
    stall_limit = 300;
    window_start = -1;
    window_end = -1;
    reset_pin[-1] = 1;
    clear_state(0);
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // Flag stimulus that breaks the rename or cluster contract, which is a fault of the bench itself
  function void stimulus_error(string text);
    fail({"stimulus: ", text});
  endfunction

  function bit pin(int c);
    return reset_pin.exists(c) ? reset_pin[c] : 1'b1;
  endfunction

  function void clear_state(int c);
    foreach (pending[i])
      dropped[pending[i].id] = 1;
    ops.delete();
    pending.delete();
    unsteered.delete();
    for (int t = 0; t < 256; t++) begin
      last_writer[t] = null;
      reg_defined[t] = 0;
      reg_value[t] = 0;
      reg_write_cycle[t] = -1000;
      reg_readers[t] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      reserve_taken[p].delete();
      held_known[p] = 0;
    end
    steering_mode = 0;
    pick_preference = 0;
    insertion_policy = 0;
    replacement_policy = 0;
    replay_holdoff = 2;
    ageout_limit = 8;
    last_issue = c;
  endfunction

  // Record rst_n and report the first cycle of a reset
  function bit set_reset_pin(int c, bit value);
    reset_pin[c] = value;
    if (!value && pin(c - 1)) begin
      if (checking_from > c + 1)
        checking_from = c + 1;
      clear_state(c);
      return 1;
    end
    return 0;
  endfunction

  function void apply_setting(bit [3:0] number, bit [15:0] value);
    case (number)
      0: steering_mode = int'(value[0]);
      1: pick_preference = int'(value[0]);
      2: insertion_policy = int'(value[1:0]);
      3: replacement_policy = int'(value[0]);
      4: replay_holdoff = int'(value[3:0]);
      5: ageout_limit = int'(value[3:0]);
      default: ;
    endcase
  endfunction

  function void check_reuse(isq_op op, int c);
    bit [7:0] tag;
    tag = op.dst_tag;
    if (reg_readers[tag] != 0)
      stimulus_error($sformatf("op %0d names %02h as destination while %0d readers of its value wait", op.id, tag, reg_readers[tag]));
    if (last_writer[tag] != null) begin
      if (last_writer[tag].writeback_cycle < 0 || last_writer[tag].writeback_cycle > c - 2)
        stimulus_error($sformatf("op %0d names %02h as destination before op %0d passed W1", op.id, tag, last_writer[tag].id));
    end else if (reg_write_cycle[tag] > c - 2) begin
      stimulus_error($sformatf("op %0d names %02h as destination before its write passed W1", op.id, tag));
    end
  endfunction

  function void record_transfer(isq_op lanes [4], int c);
    bit [3:0] dst_ports;
    bit [3:0] used;
    bit has_config;
    bit has_op;
    dst_ports = 0;
    has_config = 0;
    has_op = 0;
    for (int k = 0; k < 4; k++) begin
      if (lanes[k] != null) begin
        if (lanes[k].is_config)
          has_config = 1;
        else
          has_op = 1;
      end
    end
    if (has_config && has_op)
      stimulus_error("configuration packet shares a group with micro-ops");

    // Apply packets in lane order
    for (int k = 0; k < 4; k++) begin
      if (lanes[k] != null && lanes[k].is_config)
        apply_setting(lanes[k].payload[3:0], lanes[k].payload[19:4]);
    end

    // Reserve the destinations' ports
    for (int k = 0; k < 4; k++) begin
      if (lanes[k] != null && !lanes[k].is_config && lanes[k].dst_valid) begin
        if (dst_ports[lanes[k].dst_tag[7:6]])
          stimulus_error($sformatf("two destinations in bank %0d in one group", lanes[k].dst_tag[7:6]));
        dst_ports[lanes[k].dst_tag[7:6]] = 1;
      end
    end

    // Resolve operands in lane order
    used = dst_ports;
    for (int k = 0; k < 4; k++) begin
      isq_op op;
      op = lanes[k];
      if (op == null || op.is_config)
        continue;
      op.transfer_cycle = c;
      ops[op.id] = op;
      pending.push_back(op);
      transferred_total++;
      for (int s = 0; s < 2; s++) begin
        if (op.src_valid[s]) begin
          op.producer[s] = last_writer[op.src_tag[s]];
          op.source_defined[s] = reg_defined[op.src_tag[s]];
          op.source_value[s] = reg_value[op.src_tag[s]];
          reg_readers[op.src_tag[s]]++;
        end
      end
      if (op.dst_valid) begin
        check_reuse(op, c);
        last_writer[op.dst_tag] = op;
        reg_defined[op.dst_tag] = 0;
        op.port = int'(op.dst_tag[7:6]);
      end else begin
        op.group_ports = dst_ports;
        if (steering_mode == 0) begin
          for (int p = 0; p < 4; p++) begin
            if (!used[p]) begin
              op.port = p;
              used[p] = 1;
              break;
            end
          end
        end else begin
          unsteered.push_back(op);
        end
      end
    end
  endfunction

  function void record_writeback(isq_op op, int c);
    op.writeback_cycle = c;
  endfunction

  function void record_preload(bit [7:0] tag, bit [63:0] value, int c);
    if (reg_readers[tag] != 0)
      stimulus_error($sformatf("write of %02h while %0d readers of its value wait", tag, reg_readers[tag]));
    if (last_writer[tag] != null && (last_writer[tag].writeback_cycle < 0 || last_writer[tag].writeback_cycle >= c))
      stimulus_error($sformatf("write of %02h while op %0d still writes it", tag, last_writer[tag].id));
    last_writer[tag] = null;
    reg_defined[tag] = 1;
    reg_value[tag] = value;
    reg_write_cycle[tag] = c;
  endfunction

  function void record_reserve(int p, int c);
    reserve_taken[p][c] = 1;
  endfunction

  static function bit [63:0] mix(bit [63:0] value);
    bit [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function bit [63:0] operand_value(isq_op op, int s);
    if (!op.src_valid[s])
      return 64'h0;
    if (op.producer[s] != null)
      return op.producer[s].result;
    if (op.source_defined[s])
      return op.source_value[s];
    return 64'h5eed_0f0f_0f0f_5eed;
  endfunction

  // Hash the payload, destination and operands
  function bit [63:0] compute_result(isq_op op);
    bit [63:0] first;
    bit [63:0] second;
    first = mix(operand_value(op, 0));
    second = mix(operand_value(op, 1) ^ 64'h0123_4567_89ab_cdef);
    return mix(op.payload[63:0] ^ {op.payload[91:64], op.dst_tag, 28'h0} ^ first ^ {second[46:0], second[63:47]});
  endfunction

  function void occupancy(int c, output int count [4]);
    for (int p = 0; p < 4; p++)
      count[p] = 0;
    foreach (pending[i]) begin
      if (pending[i].port >= 0 && pending[i].transfer_cycle <= c - 2)
        count[pending[i].port]++;
    end
  endfunction

  function void check_operand(isq_op op, int s, logic [63:0] data, logic fwd, int c);
    isq_op producer;
    if (!op.src_valid[s]) begin
      if (fwd !== 1'b0 || data !== 64'h0)
        fail($sformatf("op %0d source %0d is unused but reads %h with fwd %b", op.id, s, data, fwd));
      return;
    end
    producer = op.producer[s];
    if (producer != null) begin
      if (producer.issue_cycle < 0 || producer.issue_cycle >= c) begin
        fail($sformatf("op %0d issued before op %0d, the producer of its source %0d (%02h)", op.id, producer.id, s, op.src_tag[s]));
      end else if (producer.long_op) begin
        if (fwd !== 1'b0)
          fail($sformatf("op %0d source %0d forwarded from long op %0d", op.id, s, producer.id));
        else if (producer.writeback_cycle < 0 || c < producer.writeback_cycle + 4)
          fail($sformatf("op %0d source %0d issued before the writeback of long op %0d", op.id, s, producer.id));
        else if (data !== producer.result)
          fail($sformatf("op %0d source %0d (%02h) reads %h, expected %h from long op %0d", op.id, s, op.src_tag[s], data, producer.result, producer.id));
      end else begin
        int distance;
        distance = c - producer.issue_cycle;
        if (distance <= 2) begin
          bit [63:0] code;
          code = {61'h0, distance == 2, producer.port[1:0]};
          if (fwd !== 1'b1)
            fail($sformatf("op %0d source %0d (%02h) not forwarded from op %0d issued %0d cycles earlier on port %0d", op.id, s, op.src_tag[s], producer.id, distance, producer.port));
          else if (data !== code)
            fail($sformatf("op %0d source %0d bypass code %h, expected %h (op %0d)", op.id, s, data, code, producer.id));
        end else if (fwd !== 1'b0) begin
          fail($sformatf("op %0d source %0d forwarded from op %0d issued %0d cycles earlier", op.id, s, producer.id, distance));
        end else if (data !== producer.result) begin
          fail($sformatf("op %0d source %0d (%02h) reads %h, expected %h from op %0d issued %0d cycles earlier", op.id, s, op.src_tag[s], data, producer.result, producer.id, distance));
        end
      end
    end else if (op.source_defined[s]) begin
      if (fwd !== 1'b0)
        fail($sformatf("op %0d source %0d (%02h) forwarded but its value was written long ago", op.id, s, op.src_tag[s]));
      else if (data !== op.source_value[s])
        fail($sformatf("op %0d source %0d (%02h) reads %h, expected %h", op.id, s, op.src_tag[s], data, op.source_value[s]));
    end else if (fwd !== 1'b0) begin
      fail($sformatf("op %0d source %0d (%02h) forwarded but the register is unwritten since reset", op.id, s, op.src_tag[s]));
    end
  endfunction

  function isq_op check_issue(int p, int c, logic [7:0] dst_tag, logic dst_valid, logic [91:0] payload,
                              logic [63:0] data0, logic [63:0] data1, logic fwd0, logic fwd1);
    isq_op op;
    int id;
    int earliest;
    if ($isunknown(payload) || $isunknown(dst_valid) || $isunknown(fwd0) || $isunknown(fwd1)) begin
      fail($sformatf("port %0d issues unknown bits: payload %h dst_valid %b fwd %b%b", p, payload, dst_valid, fwd1, fwd0));
      return null;
    end
    id = int'(payload[23:0]);
    if (!ops.exists(id)) begin
      if (dropped.exists(id))
        fail($sformatf("op %0d, lost in a reset, issues on port %0d", id, p));
      else
        fail($sformatf("port %0d issues payload %h of no pending op", p, payload));
      return null;
    end
    op = ops[id];
    if (op.issue_cycle >= 0) begin
      fail($sformatf("op %0d issues again on port %0d (first in cycle %0d)", id, p, op.issue_cycle));
      return null;
    end
    if (op.port != p)
      fail($sformatf("op %0d issues on port %0d, expected port %0d", id, p, op.port));
    if (payload !== op.payload)
      fail($sformatf("op %0d payload %h, expected %h", id, payload, op.payload));
    if (dst_valid !== op.dst_valid || dst_tag !== op.dst_tag)
      fail($sformatf("op %0d destination %b/%02h, expected %b/%02h", id, dst_valid, dst_tag, op.dst_valid, op.dst_tag));
    if (op.one_cycle() && reserve_taken[p].exists(c - 4))
      fail($sformatf("one-cycle op %0d issues on port %0d four cycles after wb_reserve", id, p));

    earliest = op.earliest_issue();
    check_operand(op, 0, data0, fwd0, c);
    check_operand(op, 1, data1, fwd1, c);
    if (op.expected_extra >= 0 && earliest >= 0 && c != earliest + op.expected_extra)
      fail($sformatf("op %0d issues in cycle %0d, expected %0d (transfer %0d)", id, c, earliest + op.expected_extra, op.transfer_cycle));

    op.issue_cycle = c;
    op.port = p;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i] == op) begin
        pending.delete(i);
        break;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (op.src_valid[s])
        reg_readers[op.src_tag[s]]--;
    end
    op.result = compute_result(op);

    // Measure ops ready at arrival
    if (earliest == op.transfer_cycle + 5) begin
      if (c - op.transfer_cycle > max_ready_latency)
        max_ready_latency = c - op.transfer_cycle;
      if (op.transfer_cycle >= window_start && op.transfer_cycle < window_end && c - op.transfer_cycle > window_latency)
        window_latency = c - op.transfer_cycle;
    end
    if (c >= window_start && c < window_end)
      window_issued++;
    issued_total++;
    last_issue = c;
    return op;
  endfunction

  function void check_hold(int p, logic [7:0] dst_tag, logic dst_valid, logic [91:0] payload,
                           logic [63:0] data0, logic [63:0] data1, logic fwd0, logic fwd1);
    if (!held_known[p])
      return;
    if (dst_tag !== held_dst_tag[p] || dst_valid !== held_dst_valid[p] || payload !== held_payload[p] ||
        data0 !== held_data0[p] || data1 !== held_data1[p] || fwd0 !== held_fwd0[p] || fwd1 !== held_fwd1[p]) begin
      fail($sformatf("port %0d outputs change while iss_valid is 0", p));
      held_known[p] = 0;
    end
  endfunction

  function void check_ready(int c, logic ready, int count [4]);
    int fullest;
    if (!pin(c - 1)) begin
      if (ready !== 1'b0)
        fail("disp_ready is 1 in the cycle after rst_n was 0");
      return;
    end
    fullest = 0;
    for (int p = 0; p < 4; p++) begin
      if (count[p] > fullest)
        fullest = count[p];
    end
    if (ready === 1'b1) begin
      if (fullest + 3 > depth_low)
        depth_low = fullest + 3;
    end else if (fullest + 2 < depth_high) begin
      depth_high = fullest + 2;
    end
    if (depth_low > depth_high && !depth_failed) begin
      fail($sformatf("disp_ready fits no queue depth from 16 to 32 (a queue held %0d entries)", fullest));
      depth_failed = 1;
    end
  endfunction

  // Steer the ops without destination that were transferred in cycle c
  function void steer(int c, int count [4]);
    bit [3:0] used;
    int group_cycle;
    group_cycle = -1;
    while (unsteered.size() > 0 && unsteered[0].transfer_cycle <= c) begin
      isq_op op;
      int best;
      op = unsteered.pop_front();
      if (op.transfer_cycle != group_cycle) begin
        used = op.group_ports;
        group_cycle = op.transfer_cycle;
      end
      best = -1;
      for (int p = 0; p < 4; p++) begin
        if (!used[p] && (best < 0 || count[p] < count[best]))
          best = p;
      end
      op.port = best;
      used[best] = 1;
    end
  endfunction

  function void watchdog(int c);
    int since;
    foreach (pending[i]) begin
      int earliest;
      if (pending[i].overdue)
        continue;
      earliest = pending[i].earliest_issue();
      if (earliest >= 0 && c > earliest + watch_limit) begin
        fail($sformatf("op %0d (port %0d) still waits %0d cycles after its operands were available", pending[i].id, pending[i].port, c - earliest));
        pending[i].overdue = 1;
      end
    end
    if (pending.size() > 0) begin
      since = last_issue > pending[0].transfer_cycle ? last_issue : pending[0].transfer_cycle;
      if (c - since > stall_limit && !stall_failed) begin
        fail($sformatf("nothing issued for %0d cycles while %0d ops wait", c - since, pending.size()));
        stall_failed = 1;
      end
    end
  endfunction

  function void check_cycle(int c, logic ready, logic [3:0] valid, logic [31:0] dst_tag, logic [3:0] dst_valid,
                            logic [367:0] payload, logic [255:0] data0, logic [255:0] data1,
                            logic [3:0] fwd0, logic [3:0] fwd1, output isq_op issued [4]);
    int count [4];
    cycle = c;
    for (int p = 0; p < 4; p++)
      issued[p] = null;
    if (c < checking_from)
      return;
    if ($isunknown(valid) || $isunknown(ready)) begin
      fail($sformatf("control outputs unknown: iss_valid %b disp_ready %b", valid, ready));
      return;
    end
    if ((!pin(c - 1) || !pin(c - 2)) && valid != 4'b0000) begin
      fail($sformatf("iss_valid %b in a cycle of reset", valid));
      return;
    end

    // Check issues first, since an entry is free from the cycle before its op issues
    for (int p = 0; p < 4; p++) begin
      if (valid[p]) begin
        issued[p] = check_issue(p, c, dst_tag[p*8 +: 8], dst_valid[p], payload[p*92 +: 92],
                                data0[p*64 +: 64], data1[p*64 +: 64], fwd0[p], fwd1[p]);
        held_known[p] = 1;
        held_dst_tag[p] = dst_tag[p*8 +: 8];
        held_dst_valid[p] = dst_valid[p];
        held_payload[p] = payload[p*92 +: 92];
        held_data0[p] = data0[p*64 +: 64];
        held_data1[p] = data1[p*64 +: 64];
        held_fwd0[p] = fwd0[p];
        held_fwd1[p] = fwd1[p];
      end else begin
        check_hold(p, dst_tag[p*8 +: 8], dst_valid[p], payload[p*92 +: 92],
                   data0[p*64 +: 64], data1[p*64 +: 64], fwd0[p], fwd1[p]);
      end
    end

    occupancy(c - 1, count);
    check_ready(c, ready, count);
    steer(c - 2, count);
    watchdog(c);
  endfunction

  function void final_check();
    if (pending.size() > 0)
      fail($sformatf("%0d ops never issued, first op %0d from cycle %0d", pending.size(), pending[0].id, pending[0].transfer_cycle));
  endfunction
endclass
