// Testbench sequences and checks

class isq_bench;
  virtual isq_pins pins;

  string test_name;
  int seed;
  int cycle;
  int cycle_limit;
  int initial_reset_length;
  bit reset_value;
  bit ready_seen;
  int last_transfer;
  int reset_count;
  int last_reset_start;
  bit verbose;

  isq_random random;
  isq_ref_model model;
  isq_rename rename;
  isq_cluster cluster;
  isq_op offer [4];
  isq_op scenario [$];

  function new(virtual isq_pins pins);
    this.pins = pins;
  endfunction

  // Drive the pins
  function void drive_pins(logic [3:0] next_wb_valid, logic [31:0] next_wb_tag,
                          logic [255:0] next_wb_data, logic [3:0] next_wb_reserve);
    logic [3:0] valid;
    logic [3:0] kind;
    logic [31:0] src0_tag;
    logic [31:0] src1_tag;
    logic [3:0] src0_valid;
    logic [3:0] src1_valid;
    logic [31:0] dst_tag;
    logic [3:0] dst_valid;
    logic [3:0] long_op;
    logic [367:0] payload;
    for (int k = 0; k < 4; k++) begin
      isq_op op;
      bit [63:0] noise;
      bit [63:0] more;
      op = offer[k];
      if (op != null) begin
        valid[k] = 1'b1;
        kind[k] = op.is_config;
        src0_tag[k*8 +: 8] = op.src_tag[0];
        src1_tag[k*8 +: 8] = op.src_tag[1];
        src0_valid[k] = op.src_valid[0];
        src1_valid[k] = op.src_valid[1];
        dst_tag[k*8 +: 8] = op.dst_tag;
        dst_valid[k] = op.dst_valid;
        long_op[k] = op.long_op;
        payload[k*92 +: 92] = op.payload;
      end else begin
        // Fill an empty lane with noise
        noise = random.next64();
        more = random.next64();
        valid[k] = 1'b0;
        kind[k] = noise[0];
        src0_tag[k*8 +: 8] = noise[15:8];
        src1_tag[k*8 +: 8] = noise[23:16];
        src0_valid[k] = noise[1];
        src1_valid[k] = noise[2];
        dst_tag[k*8 +: 8] = noise[31:24];
        dst_valid[k] = noise[3];
        long_op[k] = noise[4];
        payload[k*92 +: 92] = {noise[63:36], more};
      end
    end
    pins.rst_n = reset_value;
    pins.disp_valid = valid;
    pins.disp_kind = kind;
    pins.disp_src0_tag = src0_tag;
    pins.disp_src1_tag = src1_tag;
    pins.disp_src0_valid = src0_valid;
    pins.disp_src1_valid = src1_valid;
    pins.disp_dst_tag = dst_tag;
    pins.disp_dst_valid = dst_valid;
    pins.disp_long = long_op;
    pins.disp_payload = payload;
    pins.wb_valid = next_wb_valid;
    pins.wb_tag = next_wb_tag;
    pins.wb_data = next_wb_data;
    pins.wb_reserve = next_wb_reserve;
  endfunction

  function int offer_count();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (offer[k] != null)
        count++;
    end
    return count;
  endfunction

  function void clear_offer();
    for (int k = 0; k < 4; k++)
      offer[k] = null;
  endfunction

  function void finish_test();
    model.final_check();
    $display("summary %s: %0d cycles, %0d ops transferred, %0d issued, %0d long returns, %0d register writes, %0d resets",
             test_name, cycle, model.transferred_total, model.issued_total, cluster.long_returns, cluster.register_writes, reset_count);
    $display("summary %s: longest latency of a ready op %0d cycles, queue depth seen %0d to %0d",
             test_name, model.max_ready_latency, model.depth_low, model.depth_high);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", model.errors, test_name);
    $finish;
  endfunction

  function void trace_group();
    for (int k = 0; k < 4; k++) begin
      isq_op op;
      op = offer[k];
      if (op == null)
        continue;
      if (op.is_config)
        $display("cycle %0d: lane %0d packet register %0d value %h", cycle, k, op.payload[3:0], op.payload[19:4]);
      else
        $display("cycle %0d: lane %0d op %0d sources %b%b %h %h destination %b %h long %b", cycle, k, op.id,
                 op.src_valid[1], op.src_valid[0], op.src_tag[0], op.src_tag[1], op.dst_valid, op.dst_tag, op.long_op);
    end
  endfunction

  // Commit this cycle's inputs
  function void commit();
    logic [3:0] next_wb_valid;
    logic [31:0] next_wb_tag;
    logic [255:0] next_wb_data;
    logic [3:0] next_wb_reserve;
    bit started;
    started = model.set_reset_pin(cycle, reset_value);
    if (started) begin
      rename.reset();
      cluster.reset();
      scenario.delete();
      reset_count++;
      last_reset_start = cycle;
    end
    cluster.drive(cycle, reset_value, next_wb_valid, next_wb_tag, next_wb_data, next_wb_reserve);
    if (verbose && (next_wb_valid != 0 || next_wb_reserve != 0))
      $display("cycle %0d: wb_valid %b wb_tag %h wb_reserve %b", cycle, next_wb_valid, next_wb_tag, next_wb_reserve);
    drive_pins(next_wb_valid, next_wb_tag, next_wb_data, next_wb_reserve);

    // Drop the group of the first reset cycle, since it is lost even when taken
    if (started) begin
      clear_offer();
    end else if (reset_value && ready_seen && offer_count() > 0) begin
      if (verbose)
        trace_group();
      model.record_transfer(offer, cycle);
      last_transfer = cycle;
      clear_offer();
    end
  endfunction

  // Check this cycle's outputs
  function void observe();
    isq_op issued [4];
    ready_seen = pins.disp_ready === 1'b1;
    model.check_cycle(cycle, pins.disp_ready, pins.iss_valid, pins.iss_dst_tag, pins.iss_dst_valid, pins.iss_payload,
                      pins.iss_src0_data, pins.iss_src1_data, pins.iss_src0_fwd, pins.iss_src1_fwd, issued);
    for (int p = 0; p < 4; p++) begin
      if (verbose && pins.iss_valid[p] === 1'b1)
        $display("cycle %0d: port %0d issues op %0d, fwd %b%b, data %h %h", cycle, p, int'(pins.iss_payload[p*92 +: 24]),
                 pins.iss_src1_fwd[p], pins.iss_src0_fwd[p], pins.iss_src0_data[p*64 +: 64], pins.iss_src1_data[p*64 +: 64]);
      if (issued[p] != null) begin
        cluster.on_issue(issued[p], cycle);
        rename.on_issue(issued[p]);
      end
    end
    rename.update(cycle);
    if (cycle % 1000 == 0)
      $display("%s: cycle %0d, %0d ops issued, %0d waiting", test_name, cycle, model.issued_total, model.pending.size());
    if (model.errors >= 40) begin
      $display("%s: stopped after %0d errors", test_name, model.errors);
      finish_test();
    end
    if (cycle > cycle_limit) begin
      model.fail($sformatf("test ran past %0d cycles", cycle_limit));
      finish_test();
    end
  endfunction

  task tick();
    commit();
    @(negedge pins.clk);
    cycle++;
    observe();
  endtask

  task idle(int count);
    repeat (count)
      tick();
  endtask

  task reset_dut(int length);
    reset_value = 1'b0;
    idle(length);
    reset_value = 1'b1;
  endtask

  // Offer a group and wait until it is taken
  task send(isq_op lane0, isq_op lane1 = null, isq_op lane2 = null, isq_op lane3 = null);
    int start;
    offer[0] = lane0;
    offer[1] = lane1;
    offer[2] = lane2;
    offer[3] = lane3;
    start = cycle;
    while (offer_count() > 0 && cycle - start < 500)
      tick();
    if (offer_count() > 0)
      model.fail("group not taken in 500 cycles");
  endtask

  // Offer a group that must be taken in this cycle
  task send_now(isq_op lane0, isq_op lane1 = null, isq_op lane2 = null, isq_op lane3 = null);
    int start;
    start = cycle;
    send(lane0, lane1, lane2, lane3);
    if (last_transfer != start)
      model.fail($sformatf("group offered in cycle %0d taken in cycle %0d", start, last_transfer));
  endtask

  task drain();
    int start;
    start = cycle;
    while ((model.pending.size() > 0 || !cluster.idle()) && cycle - start < 1000)
      tick();
    if (model.pending.size() > 0 || !cluster.idle())
      model.fail($sformatf("%0d ops still wait after 1000 cycles", model.pending.size()));
    idle(3);
  endtask

  // Drain and free the scenario's registers
  task end_scenario();
    drain();
    foreach (scenario[i]) begin
      if (scenario[i].dst_valid)
        rename.retire(int'(scenario[i].dst_tag));
    end
    scenario.delete();
    idle(3);
  endtask

  function void claim(isq_op op, int bank);
    int tag;
    tag = rename.find_free(bank);
    if (tag < 0)
      model.stimulus_error($sformatf("no free register in bank %0d", bank));
    else
      rename.claim_destination(op, tag);
  endfunction

  function isq_op make(int bank, int source0 = -1, int source1 = -1, bit long_op = 1'b0);
    isq_op op;
    op = rename.new_op();
    if (source0 >= 0)
      rename.add_source(op, 0, source0);
    if (source1 >= 0)
      rename.add_source(op, 1, source1);
    if (bank >= 0)
      claim(op, bank);
    op.long_op = long_op;
    scenario.push_back(op);
    return op;
  endfunction

  function isq_op make_writing(int tag, int source0 = -1, bit long_op = 1'b0);
    isq_op op;
    op = rename.new_op();
    if (source0 >= 0)
      rename.add_source(op, 0, source0);
    if (!rename.free_reg[tag])
      model.stimulus_error($sformatf("register %02h is not free", tag));
    rename.claim_destination(op, tag);
    op.long_op = long_op;
    scenario.push_back(op);
    return op;
  endfunction

  function int old_register(int bank, int word);
    return bank * 64 + word;
  endfunction

  function void write_register(int tag, int at);
    rename.claim_preload(tag);
    cluster.write(tag, random.next64(), at);
  endfunction

  // Write a range of words in every bank
  // Retire the lowest words of every bank
  task retire_low_words(int count);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < count; word++)
        rename.retire(bank * 64 + word);
    end
  endtask

  // Mark the lowest words of every bank as never written
  task mark_low_words_undefined(int count);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < count; word++)
        rename.mark_undefined(bank * 64 + word);
    end
  endtask

  task preload_words(int first, int last);
    for (int word = first; word <= last; word++) begin
      for (int bank = 0; bank < 4; bank++)
        write_register(bank * 64 + word, -1);
    end
    while (!cluster.idle())
      tick();
    idle(2);
  endtask

  task configure(int number, int value);
    isq_op packet;
    packet = rename.new_config(number, value);
    send_now(packet);
  endtask

  function void expect_pair(string what, isq_op one, isq_op two, int early, int late);
    if (!((one.issue_cycle == early && two.issue_cycle == late) || (one.issue_cycle == late && two.issue_cycle == early)))
      model.fail($sformatf("%s: ops %0d and %0d issue in cycles %0d and %0d, expected %0d and %0d",
                           what, one.id, two.id, one.issue_cycle, two.issue_cycle, early, late));
  endfunction

  function void expect_cycle(string what, isq_op op, int expected);
    if (op.issue_cycle != expected)
      model.fail($sformatf("%s: op %0d issues in cycle %0d, expected %0d", what, op.id, op.issue_cycle, expected));
  endfunction

  // Fill the cache one write a cycle, so that it holds these sixteen in a known order
  task fill_cache(output int tags [16]);
    int base;
    base = cycle + 1;
    for (int i = 0; i < 16; i++) begin
      tags[i] = rename.find_free(i % 4);
      write_register(tags[i], base + i);
    end
    while (!cluster.idle())
      tick();
    idle(2);
  endtask

  function void release_tags(int tags [16]);
    for (int i = 0; i < 16; i++)
      rename.retire(tags[i]);
  endfunction

  // Run four chained ops a cycle, one a port
  task test_workload();
    isq_op history [4][$];
    int warm;
    int window;
    warm = 200;
    window = 2000;
    reset_dut(initial_reset_length);
    preload_words(0, 15);
    idle(10);
    model.window_start = cycle + warm;
    model.window_end = model.window_start + window;
    for (int step = 0; step < warm + window + 10; step++) begin
      isq_op lanes [4];
      for (int p = 0; p < 4; p++) begin
        int choice;
        int depth;
        lanes[p] = rename.new_op();
        depth = history[p].size();
        if (depth >= 1)
          rename.add_source(lanes[p], 0, int'(history[p][depth - 1].dst_tag));
        choice = random.below(4);
        if (choice == 0 && depth >= 5)
          rename.add_source(lanes[p], 1, int'(history[p][depth - 5].dst_tag));
        else if (choice == 1 && depth >= 6)
          rename.add_source(lanes[p], 1, int'(history[p][depth - 6].dst_tag));
        else if (choice == 2)
          rename.add_source(lanes[p], 1, old_register(p, random.below(12)));
        claim(lanes[p], p);
        lanes[p].expected_extra = 0;
      end
      send_now(lanes[0], lanes[1], lanes[2], lanes[3]);
      for (int p = 0; p < 4; p++) begin
        history[p].push_back(lanes[p]);
        if (history[p].size() > 6)
          rename.retire(int'(history[p].pop_front().dst_tag));
      end
    end
    drain();
    $display("FIGURE issue_per_kcycle %0d", model.window_issued * 1000 / window);
    $display("FIGURE issue_latency_cycles %0d", model.window_latency);
  endtask

  // Run random traffic
  task test_random();
    int load;
    int write_percent;
    rename.long_percent = random.range(5, 25);
    rename.source_percent = random.range(50, 90);
    rename.same_bank_percent = random.range(10, 50);
    rename.in_group_percent = seed % 2 == 0 ? 25 : 0;
    rename.config_percent = 3;
    cluster.reserve_delay_max = random.range(0, 10);
    load = random.range(60, 95);
    write_percent = random.range(0, 20);
    $display("random: load %0d%%, long ops %0d%%, same-bank pairs %0d%%, in-group dependencies %0d%%, reservation delay up to %0d",
             load, rename.long_percent, rename.same_bank_percent, rename.in_group_percent, cluster.reserve_delay_max);
    reset_dut(initial_reset_length);
    preload_words(0, 39);
    for (int step = 0; step < 3200; step++) begin
      // Flood the queues with slow long ops now and then
      if (step % 800 == 400) begin
        cluster.reserve_delay_max = 40;
        rename.long_percent = 40;
      end else if (step % 800 == 600) begin
        cluster.reserve_delay_max = random.range(0, 10);
        rename.long_percent = random.range(5, 25);
      end
      if (offer_count() == 0 && random.chance(load)) begin
        rename.random_group(cycle);
        offer = rename.group;
      end
      if (random.chance(write_percent)) begin
        int tag;
        tag = rename.find_free(random.below(4));
        if (tag >= 0)
          write_register(tag, -1);
      end
      tick();
    end
  endtask

  // Check bypass codes and operand paths
  task bypass_matrix();
    $display("directed: bypass codes and operand paths");
    for (int turn = 1; turn < 4; turn++) begin
      isq_op first [4];
      isq_op second [4];
      isq_op third [4];
      isq_op fourth [4];
      isq_op fifth [4];
      isq_op sixth [4];
      for (int q = 0; q < 4; q++)
        first[q] = make(q);
      for (int q = 0; q < 4; q++)
        first[q].expected_extra = 0;
      send_now(first[0], first[1], first[2], first[3]);
      for (int q = 0; q < 4; q++) begin
        second[q] = make(q, int'(first[(q + turn) % 4].dst_tag), int'(first[(q + turn + 1) % 4].dst_tag));
        second[q].expected_extra = 0;
      end
      send_now(second[0], second[1], second[2], second[3]);
      for (int q = 0; q < 4; q++) begin
        third[q] = make(q, int'(first[(q + turn + 2) % 4].dst_tag), int'(second[(q + turn) % 4].dst_tag));
        third[q].expected_extra = 0;
      end
      send_now(third[0], third[1], third[2], third[3]);
      for (int q = 0; q < 4; q++) begin
        fourth[q] = make(q, int'(first[q].dst_tag), int'(second[q].dst_tag));
        fourth[q].expected_extra = 0;
      end
      send_now(fourth[0], fourth[1], fourth[2], fourth[3]);
      for (int q = 0; q < 4; q++) begin
        fifth[q] = make(q, int'(first[(q + turn) % 4].dst_tag), int'(third[(q + 1) % 4].dst_tag));
        fifth[q].expected_extra = 0;
      end
      send_now(fifth[0], fifth[1], fifth[2], fifth[3]);
      for (int q = 0; q < 4; q++) begin
        sixth[q] = make(q, int'(first[(q + turn) % 4].dst_tag), int'(first[(q + turn) % 4].dst_tag));
        sixth[q].expected_extra = 0;
      end
      send_now(sixth[0], sixth[1], sixth[2], sixth[3]);
      end_scenario();
    end
  endtask

  // Send dependents around the producer's select
  task dependent_arrival();
    int producer_port [3];
    int consumer_port [3];
    producer_port = '{0, 1, 3};
    consumer_port = '{0, 2, 1};
    $display("directed: dependents around the producer's select and writeback");
    for (int pair = 0; pair < 3; pair++) begin
      for (int distance = 1; distance <= 8; distance++) begin
        isq_op producer;
        isq_op consumer;
        producer = make(producer_port[pair]);
        producer.expected_extra = 0;
        send_now(producer);
        idle(distance - 1);
        consumer = make(consumer_port[pair], int'(producer.dst_tag));
        consumer.expected_extra = 0;
        send_now(consumer);
        end_scenario();
      end
    end

    // Send a dependent in the same group
    for (int pair = 1; pair < 3; pair++) begin
      isq_op producer;
      isq_op consumer;
      producer = make(producer_port[pair]);
      producer.expected_extra = 0;
      consumer = make(consumer_port[pair], int'(producer.dst_tag));
      consumer.expected_extra = 0;
      send_now(producer, consumer);
      end_scenario();
    end

    // Send dependents around a long writeback
    for (int pair = 0; pair < 3; pair++) begin
      for (int delay = 0; delay <= 2; delay += 2) begin
        for (int offset = -3; offset <= 3; offset++) begin
          isq_op producer;
          isq_op consumer;
          int start;
          producer = make(producer_port[pair], -1, -1, 1'b1);
          producer.reserve_delay = delay;
          producer.expected_extra = 0;
          start = cycle;
          send_now(producer);
          idle(10 + delay + offset - 1);
          consumer = make(consumer_port[pair], int'(producer.dst_tag));
          consumer.expected_extra = 0;
          send_now(consumer);
          end_scenario();
          expect_cycle("long producer", producer, start + 5);
          if (producer.writeback_cycle != start + 10 + delay)
            model.fail($sformatf("long op %0d written back in cycle %0d, planned %0d", producer.id, producer.writeback_cycle, start + 10 + delay));
        end
      end
    end
  endtask

  // Park a dependent of a long op in every entry of each queue, one group at a time
  // A long op's pick offers its tag to the wakeup compare but broadcasts nothing, and the dependent is
  // already in its entry in that cycle, so it must wait for the writeback. Its entry is the lowest free
  // one, and the earlier dependents stay until the results return, so the sixteen fill entries 0 to 15.
  task long_pick_dependents();
    $display("directed: dependents of long ops in every queue entry");
    for (int home = 0; home < 4; home++) begin
      for (int side = 0; side < 2; side++) begin
        int producer_port;
        producer_port = (home + 1 + 2 * side) % 4;
        for (int entry = 0; entry < 16; entry++) begin
          isq_op producer;
          isq_op dependent;
          producer = make(producer_port, -1, -1, 1'b1);
          producer.reserve_delay = 8;
          producer.expected_extra = 0;
          if (side == 0)
            dependent = make(home, int'(producer.dst_tag));
          else
            dependent = make(home, -1, int'(producer.dst_tag));
          dependent.expected_extra = 0;
          send_now(producer, dependent);
        end
        end_scenario();
      end
    end
  endtask

  // Read one bank twice against a rival
  task same_bank_pair();
    $display("directed: two reads of one bank");
    for (int turn = 0; turn < 4; turn++) begin
      isq_op pair_op;
      isq_op rival;
      isq_op dependent;
      int home;
      int bank;
      home = turn;
      bank = (turn + 2) % 4;
      pair_op = make(home, old_register(bank, 1 + turn), old_register(bank, 5 + turn));
      pair_op.expected_extra = 1;
      send_now(pair_op);
      rival = make((turn + 1) % 4, old_register(bank, 10 + turn));
      rival.expected_extra = 1;
      dependent = make((turn + 3) % 4, int'(pair_op.dst_tag));
      dependent.expected_extra = 0;
      send_now(rival, dependent);
      end_scenario();
    end
  endtask

  // Read one bank twice against wb_reserve
  task same_bank_reserve();
    $display("directed: two reads of one bank against wb_reserve");
    for (int blocked = 1; blocked <= 2; blocked++) begin
      isq_op first_long;
      isq_op second_long;
      isq_op pair_op;
      isq_op dependent;
      first_long = make(1, -1, -1, 1'b1);
      first_long.reserve_delay = 1;
      first_long.expected_extra = 0;
      send_now(first_long);
      if (blocked == 2) begin
        second_long = make(1, -1, -1, 1'b1);
        second_long.reserve_delay = 1;
        second_long.expected_extra = 0;
        send_now(second_long);
      end else begin
        idle(1);
      end
      idle(2);
      pair_op = make(1, old_register(3, 3), old_register(3, 4));
      pair_op.expected_extra = 1 + blocked;
      send_now(pair_op);
      dependent = make(2, int'(pair_op.dst_tag));
      dependent.expected_extra = 0;
      send_now(dependent);
      end_scenario();
    end
  endtask

  // Write a fresh register, check that the cache holds it, and free it again
  // The register is then renamed with the old value still in the cache.
  task cache_old_value(int bank, output int tag);
    isq_op writer;
    int tags [$];
    writer = make(bank);
    writer.expected_extra = 0;
    send_now(writer);
    tag = int'(writer.dst_tag);
    while (writer.writeback_cycle < 0 && cycle < cycle_limit)
      tick();
    idle(2);
    tags.push_back(tag);
    probe_registers("old value cached", tags, 1'b1);
    rename.retire(tag);
    while (!rename.free_reg[tag] && cycle < cycle_limit)
      tick();
  endtask

  // Send dependents in the producer's group while the cache holds the old value
  task stale_group_dependents();
    $display("directed: dependents in the producer's group with the old value cached");
    for (int bank = 0; bank < 4; bank++) begin
      isq_op producer;
      isq_op consumers [3];
      int tag;
      cache_old_value(bank, tag);
      producer = make_writing(tag);
      producer.expected_extra = 0;
      consumers[0] = make((bank + 1) % 4, tag);
      consumers[1] = make((bank + 2) % 4, old_register((bank + 2) % 4, 6), tag);
      consumers[2] = make((bank + 3) % 4, tag, tag);
      foreach (consumers[i])
        consumers[i].expected_extra = 0;
      send_now(producer, consumers[0], consumers[1], consumers[2]);
      end_scenario();
      foreach (consumers[i])
        expect_cycle("dependent in the producer's group", consumers[i], producer.issue_cycle + 1);
    end
  endtask

  // Send a reader at each distance from its producer while the cache holds the old value
  // A reader transferred five cycles after the producer finds the select in the history with A = 5, one
  // cycle before the producer's W1, so it must read the bank and never the old cache entry.
  task stale_history_dependents();
    $display("directed: dependents after the producer's select with the old value cached");
    for (int policy = 0; policy < 3; policy++) begin
      for (int distance = 1; distance <= 7; distance++) begin
        isq_op producer;
        isq_op reader;
        int bank;
        int port;
        int tag;
        int start;
        int expected;
        bank = (policy + distance) % 4;
        port = (bank + distance) % 4;
        cache_old_value(bank, tag);
        configure(2, policy);
        producer = make_writing(tag);
        producer.expected_extra = 0;
        start = cycle;
        send_now(producer);
        idle(distance - 1);
        if (distance % 2 == 1)
          reader = make(port, -1, tag);
        else
          reader = make(port, tag);
        reader.expected_extra = 0;
        send_now(reader);
        end_scenario();
        expect_cycle("producer of a cached register", producer, start + 5);
        expected = start + distance + 5 > producer.issue_cycle + 1 ? start + distance + 5 : producer.issue_cycle + 1;
        expect_cycle($sformatf("reader %0d cycles after its producer, insertion policy %0d", distance, policy), reader, expected);
        configure(2, 0);
      end
    end
  endtask

  // Stream two-read ops on one bank from one port against a single read of that bank from another port
  // A port refused by a reservation takes the pointer in the next cycle, and a hold without wb_reserve
  // lasts one cycle. The single read can lose once to a first read of the stream and once to the hold
  // after it, so it issues at most two cycles after its earliest cycle, and the stream loses one cycle.
  task starvation_round(int streamer, int victim, int bank, int parity);
    isq_op single;
    isq_op stream [$];
    int earliest;
    int late_gaps;
    $display("directed: port %0d streams two-read ops on bank %0d against one read from port %0d, start parity %0d",
             streamer, bank, victim, parity);

    // Start on a chosen cycle parity, because the pointer period is even
    while (cycle % 2 != parity)
      tick();
    for (int i = 0; i < 6; i++) begin
      stream.push_back(make(streamer, old_register(bank, 2), old_register(bank, 3)));
      send_now(stream[$]);
      rename.retire(int'(stream[$].dst_tag));
    end
    single = make(victim, old_register(bank, 4));
    stream.push_back(make(streamer, old_register(bank, 2), old_register(bank, 3)));
    send(single, stream[$]);
    rename.retire(int'(stream[$].dst_tag));
    earliest = single.transfer_cycle + 5;

    // Keep the streamer's queue full for a hundred cycles past the single read's earliest issue
    while (cycle < earliest + 100) begin
      stream.push_back(make(streamer, old_register(bank, 2), old_register(bank, 3)));
      send(stream[$]);
      rename.retire(int'(stream[$].dst_tag));
    end
    end_scenario();

    if (single.issue_cycle < 0 || single.issue_cycle > earliest + 2)
      model.fail($sformatf("op %0d on port %0d issues in cycle %0d behind the stream on port %0d, bound %0d",
                           single.id, victim, single.issue_cycle, streamer, earliest + 2));
    if (stream[$].issue_cycle < earliest + 100)
      model.stimulus_error($sformatf("stream on port %0d ends in cycle %0d, before cycle %0d", streamer, stream[$].issue_cycle, earliest + 100));
    late_gaps = 0;
    for (int i = 1; i < stream.size(); i++) begin
      int gap;
      gap = stream[i].issue_cycle - stream[i - 1].issue_cycle;
      if (gap == 3)
        late_gaps++;
      else if (gap != 2)
        model.fail($sformatf("two-read ops %0d and %0d on port %0d issue %0d cycles apart", stream[i - 1].id, stream[i].id, streamer, gap));
    end
    if (late_gaps != 1)
      model.fail($sformatf("stream on port %0d loses %0d cycles to the read from port %0d, expected 1", streamer, late_gaps, victim));
  endtask

  // Stream behind each port and ahead of it
  // Only a streamer one port below the single read could starve it under a pointer that advances every cycle,
  // and then only from one start parity, so both parities run.
  task bank_starvation();
    for (int port = 0; port < 4; port++) begin
      starvation_round(port, (port + 1) % 4, (port + 1) % 4, 0);
      starvation_round(port, (port + 1) % 4, (port + 1) % 4, 1);
      starvation_round((port + 1) % 4, port, (port + 3) % 4, port % 2);
    end
  endtask

  task test_directed_a();
    reset_dut(initial_reset_length);
    preload_words(0, 31);
    idle(8);
    bypass_matrix();
    dependent_arrival();
    long_pick_dependents();
    same_bank_pair();
    same_bank_reserve();
    stale_group_dependents();
    stale_history_dependents();
    bank_starvation();
  endtask

  // Stream one-cycle ops against reservations
  task reserve_stream();
    isq_op last [4];
    isq_op stream [4][$];
    $display("directed: reservations against streams of one-cycle ops");
    for (int step = 0; step < 400; step++) begin
      isq_op lanes [4];

      // reserve at issue in every other stretch, so that back-to-back long ops reserve back to back
      cluster.reserve_delay_max = (step / 100) % 2 == 0 ? 0 : 3;
      for (int p = 0; p < 4; p++) begin
        if (random.chance(15) || (step % 50 >= 20 && step % 50 < 23 && p == (step / 50) % 4)) begin
          lanes[p] = make(p, -1, -1, 1'b1);
        end else begin
          lanes[p] = make(p, last[p] != null ? int'(last[p].dst_tag) : -1);
          last[p] = lanes[p];
        end
      end
      send(lanes[0], lanes[1], lanes[2], lanes[3]);
      for (int p = 0; p < 4; p++) begin
        if (lanes[p].long_op) begin
          rename.retire(int'(lanes[p].dst_tag));
        end else begin
          stream[p].push_back(lanes[p]);
          if (stream[p].size() > 2)
            rename.retire(int'(stream[p].pop_front().dst_tag));
        end
      end
    end
    end_scenario();
  endtask

  // Look up victim slots under first-in-first-out replacement
  task victim_stream();
    isq_op history [4][$];
    int distances [5];
    distances = '{6, 7, 8, 10, 0};
    $display("directed: cache lookups of the victim slot under first-in-first-out replacement");
    configure(3, 1);
    idle(4);
    for (int step = 0; step < 600; step++) begin
      isq_op lanes [4];
      bit replay_phase;
      replay_phase = step >= 400;
      if (step == 400)
        model.watch_limit = 60;

      // Wait for free registers, since replays stall the stream
      while (replay_phase && (rename.free_count(0) < 4 || rename.free_count(1) < 4 || rename.free_count(2) < 4 || rename.free_count(3) < 4))
        tick();
      for (int p = 0; p < 4; p++) begin
        int depth;
        depth = history[p].size();
        lanes[p] = rename.new_op();
        if (depth >= 1)
          rename.add_source(lanes[p], 0, int'(history[p][depth - 1].dst_tag));
        if (replay_phase && random.chance(25)) begin
          rename.add_source(lanes[p], 1, int'(history[p][depth - 9].dst_tag));
        end else if (step >= 20) begin
          int distance;
          distance = distances[random.below(5)];
          if (distance == 0)
            rename.add_source(lanes[p], 1, old_register(p, random.below(12)));
          else
            rename.add_source(lanes[p], 1, int'(history[p][depth - distance].dst_tag));
        end
        claim(lanes[p], p);
        lanes[p].expected_extra = replay_phase ? -1 : 0;
      end
      if (replay_phase)
        send(lanes[0], lanes[1], lanes[2], lanes[3]);
      else
        send_now(lanes[0], lanes[1], lanes[2], lanes[3]);
      for (int p = 0; p < 4; p++) begin
        history[p].push_back(lanes[p]);
        if (history[p].size() > 10)
          rename.retire(int'(history[p].pop_front().dst_tag));
      end
    end
    drain();
    model.watch_limit = 200;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < history[p].size(); i++)
        rename.retire(int'(history[p][i].dst_tag));
    end
    configure(3, 0);
    idle(3);
  endtask

  // Wake ops together in reallocated entries
  task age_order();
    $display("directed: age order after entries are freed and reallocated");
    for (int round = 0; round < 3; round++) begin
      isq_op producer;
      int home;
      home = 1 + round;
      producer = make((home + 2) % 4, -1, -1, 1'b1);
      producer.reserve_delay = 40;
      send_now(producer);
      for (int i = 0; i < 8; i++) begin
        isq_op waiting;
        repeat (random.range(1, 3)) begin
          isq_op quick;
          quick = make(home);
          quick.expected_extra = 0;
          send_now(quick);
          rename.retire(int'(quick.dst_tag));
        end
        waiting = make(home, int'(producer.dst_tag));
        waiting.expected_extra = i;
        send_now(waiting);
      end
      end_scenario();
    end
  endtask

  // Read each register from two ports in one group
  // An uncached read makes the two ops meet on one bank, so one of them issues a cycle late.
  task probe_registers(string what, int tags [$], bit cached);
    isq_op first [$];
    isq_op second [$];
    foreach (tags[i]) begin
      isq_op one;
      isq_op two;
      one = make(-1, tags[i]);
      two = make(-1, tags[i]);
      send_now(one, two);
      first.push_back(one);
      second.push_back(two);
      idle(2);
    end
    drain();
    foreach (first[i])
      expect_pair($sformatf("%s, register %02h", what, tags[i]), first[i], second[i],
                  first[i].transfer_cycle + 5, first[i].transfer_cycle + (cached ? 5 : 6));
  endtask

  // Give registers new values once their readers have issued
  task rewrite_registers(int tags [$]);
    int start;
    bit all_free;
    foreach (tags[i])
      rename.retire(tags[i]);
    start = cycle;
    do begin
      all_free = 1;
      foreach (tags[i]) begin
        if (!rename.free_reg[tags[i]])
          all_free = 0;
      end
      if (!all_free)
        tick();
    end while (!all_free && cycle - start < 100);
    if (!all_free)
      model.stimulus_error("registers to rewrite not free after 100 cycles");
    foreach (tags[i])
      write_register(tags[i], -1);
    while (!cluster.idle())
      tick();
    idle(2);
  endtask

  // Park ops behind a late long op, then run a one-cycle chain and its readers through the rest of each queue
  // With a hold-off of 0 or more, the head's cached source is evicted between its select and stage R, so the
  // head replays and kills the ops woken behind it. Two more readers of the head in each queue, one on each
  // source, are passed over in the kill cycle, so the kill must clear their sources.
  task chain_round(int home, bit [3:0] readers, int parked, int holdoff);
    bit [3:0] queues;
    int tags [16];
    int start;
    int head_writeback;
    int evictor;
    isq_op parking;
    isq_op head_producer;
    isq_op links [$];
    if (holdoff >= 0)
      $display("deep: chain on port %0d, readers on ports %b, %0d parked ops a queue, head replays with hold-off %0d",
               home, readers, parked, holdoff);
    else
      $display("deep: chain on port %0d, readers on ports %b, %0d parked ops a queue", home, readers, parked);
    queues = readers;
    queues[home] = 1'b1;
    if (holdoff >= 0) begin
      configure(4, holdoff);
      fill_cache(tags);
    end

    // Send the long ops first, so that they leave their queues before the rest arrives
    parking = null;
    head_producer = make((home + 1) % 4, -1, -1, 1'b1);
    head_producer.reserve_delay = 20;
    head_producer.expected_extra = 0;
    start = cycle;
    if (parked > 0) begin
      parking = make((home + 2) % 4, -1, -1, 1'b1);
      parking.reserve_delay = 90;
      parking.expected_extra = 0;
      send_now(head_producer, parking);
    end else begin
      send_now(head_producer);
    end
    head_writeback = start + 5 + head_producer.reserve_delay + 5;

    // Evict the head's cached source in the cycle in which the head is selected
    evictor = -1;
    if (holdoff >= 0) begin
      evictor = rename.find_free(home);
      write_register(evictor, head_writeback + 1);
    end

    // Park ops in every queue of the round
    for (int i = 0; i < parked; i++) begin
      isq_op lanes [4];
      for (int q = 0; q < 4; q++) begin
        lanes[q] = null;
        if (queues[q]) begin
          lanes[q] = make(q, int'(parking.dst_tag));
          lanes[q].expected_extra = i;
        end
      end
      send(lanes[0], lanes[1], lanes[2], lanes[3]);
    end

    // Send each link with its readers behind it in the group
    for (int j = 0; j < (holdoff >= 0 ? 14 : 16) - parked; j++) begin
      isq_op lanes [4];
      isq_op link;
      int first;
      int second;
      int lane;
      first = j == 0 ? int'(head_producer.dst_tag) : int'(links[j - 1].dst_tag);
      second = j >= 2 ? int'(links[j - 2].dst_tag) : (j == 0 && holdoff >= 0 ? tags[1] : -1);
      link = make(home, first, second);
      link.expected_extra = 0;
      if (holdoff >= 0 && j == 0)
        link.expected_extra = 2 + holdoff;
      if (holdoff >= 0 && j == 1)
        link.expected_extra = 2;
      links.push_back(link);
      for (int k = 0; k < 4; k++)
        lanes[k] = null;
      lanes[0] = link;
      lane = 1;
      for (int q = 0; q < 4; q++) begin
        if (readers[q]) begin
          isq_op reader;
          if (j == 0)
            reader = make(q, int'(link.dst_tag));
          else if (j % 2 == 0)
            reader = make(q, int'(link.dst_tag), int'(links[j - 1].dst_tag));
          else
            reader = make(q, int'(links[j - 1].dst_tag), int'(link.dst_tag));
          reader.expected_extra = 0;
          lanes[lane] = reader;
          lane++;
        end
      end
      send(lanes[0], lanes[1], lanes[2], lanes[3]);

      // Send the extra readers of the head, with the cached long result as their other source
      // They issue one a cycle behind the first reader, so the second link waits two cycles.
      if (holdoff >= 0 && j == 0) begin
        for (int n = 0; n < 2; n++) begin
          for (int q = 0; q < 4; q++) begin
            lanes[q] = null;
            if (queues[q]) begin
              if (n == 0)
                lanes[q] = make(q, int'(link.dst_tag), int'(head_producer.dst_tag));
              else
                lanes[q] = make(q, int'(head_producer.dst_tag), int'(link.dst_tag));
              lanes[q].expected_extra = readers[q] ? n + 1 : n;
            end
          end
          send(lanes[0], lanes[1], lanes[2], lanes[3]);
        end
      end
    end
    end_scenario();
    expect_cycle("chain head producer", head_producer, start + 5);
    if (head_producer.writeback_cycle != head_writeback)
      model.fail($sformatf("long op %0d written back in cycle %0d, planned %0d", head_producer.id, head_producer.writeback_cycle, head_writeback));
    if (holdoff >= 0) begin
      release_tags(tags);
      rename.retire(evictor);
      configure(4, 2);
    end
  endtask

  // Evict each reader's cached source between its select and stage R, so that every entry of the queue replays
  // The hold-off is 15, so that the first tries of all readers end before the first replay.
  task replay_round(int home, bit parked);
    int tags [16];
    int written [$];
    int start;
    int wake_writeback;
    isq_op parking;
    isq_op filler;
    isq_op producer;
    $display("deep: replays from every entry of queue %0d, %0d parked op", home, parked);
    configure(3, parked ? 1 : 0);
    configure(4, 15);
    fill_cache(tags);

    // Hold the lowest entry with an op that waits past the round
    if (parked) begin
      parking = make((home + 2) % 4, -1, -1, 1'b1);
      parking.reserve_delay = 80;
      parking.expected_extra = 0;
      filler = make(home, int'(parking.dst_tag));
      filler.expected_extra = 0;
      send_now(parking, filler);
    end

    // Send fifteen long readers of one result, each also reading its own cached register
    producer = make((home + 1) % 4, -1, -1, 1'b1);
    producer.reserve_delay = 8;
    producer.expected_extra = 0;
    start = cycle;
    wake_writeback = start + 5 + producer.reserve_delay + 5;
    for (int k = 1; k < 16; k++) begin
      isq_op reader;
      if (k % 2 == 1)
        reader = make(home, int'(producer.dst_tag), tags[k], 1'b1);
      else
        reader = make(home, tags[k], int'(producer.dst_tag), 1'b1);
      reader.reserve_delay = 10;
      reader.expected_extra = 16 + k;
      if (k == 1)
        send_now(producer, reader);
      else
        send_now(reader);
    end

    // Evict one reader's register a cycle, from the cycle in which the first reader is selected
    for (int k = 1; k < 16; k++) begin
      int tag;
      tag = rename.find_free(k % 4);
      write_register(tag, wake_writeback + k);
      written.push_back(tag);
    end
    end_scenario();
    release_tags(tags);
    foreach (written[i])
      rename.retire(written[i]);
    configure(4, 2);
    configure(3, 0);
  endtask

  // Stop the age-out count in cycles without a candidate and in a two-read hold
  // Reservations leave the port without a one-cycle candidate. With a two-read op, the one reserved cycle
  // makes it the oldest candidate, so it enters its hold, which clears the count.
  task ageout_pauses(int home, bit two_read);
    int start;
    int woken;
    int pause;
    isq_op producer;
    isq_op old_op;
    isq_op pair_op;
    pause = two_read ? 1 : 3;
    if (two_read)
      $display("deep: age-out on port %0d across a two-read hold", home);
    else
      $display("deep: age-out on port %0d across cycles without a candidate", home);
    if (two_read)
      configure(2, 1);
    producer = make((home + 1) % 4, -1, -1, 1'b1);
    producer.reserve_delay = 6;
    producer.expected_extra = 0;
    start = cycle;
    woken = start + 5 + producer.reserve_delay + 5 + 2;
    send_now(producer);

    // Reserve from cycle woken + 1, so that the port has no one-cycle candidate from cycle woken + 2
    for (int i = 0; i < pause; i++) begin
      isq_op blocker;
      blocker = make(home, -1, -1, 1'b1);
      blocker.reserve_delay = woken + 1 - (start + 6);
      blocker.expected_extra = 0;
      send_now(blocker);
    end
    old_op = make(home, old_register((home + 2) % 4, 2 + home), int'(producer.dst_tag));
    send_now(old_op);
    pair_op = null;
    if (two_read) begin
      pair_op = make(home, int'(producer.dst_tag), old_register((home + 1) % 4, 6 + home), 1'b1);
      pair_op.reserve_delay = 25;
      send_now(pair_op);
    end
    for (int step = 0; step < 30; step++) begin
      isq_op younger;
      younger = make(home);
      send_now(younger);
      rename.retire(int'(younger.dst_tag));
    end
    drain();

    // Pick the old op once the count reaches the limit of 8, which the pause delays and the hold clears
    if (two_read) begin
      expect_cycle("two-read op in a reserved cycle", pair_op, woken + 3 + 3);
      expect_cycle("age-out after a two-read hold", old_op, woken + 4 + 8 + 3);
      configure(2, 0);
    end else begin
      expect_cycle("age-out across cycles without a candidate", old_op, woken + 8 + pause + 3);
    end
    end_scenario();
  endtask

  // Run chains, replays and age-out pauses through full queues
  // The kill rounds park one more op each time, so that the kills reach every entry of every queue.
  task deep_queues();
    for (int home = 0; home < 4; home++) begin
      bit [3:0] others;
      others = 4'b1111 & ~(4'b0001 << home);
      chain_round(home, others, 0, -1);
      chain_round(home, 4'b0001 << ((home + 1) % 4), 13, -1);
      chain_round(home, 4'b0001 << ((home + 2) % 4), 8, -1);
      for (int parked = 0; parked <= 12; parked++)
        chain_round(home, others, parked, (3 * parked + home) % 16);
    end
    for (int home = 0; home < 4; home++) begin
      replay_round(home, 1'b0);
      replay_round(home, 1'b1);
    end
    for (int home = 0; home < 4; home++) begin
      ageout_pauses(home, 1'b0);
      ageout_pauses(home, 1'b1);
    end
  endtask

  task test_directed_b();
    reset_dut(initial_reset_length);
    preload_words(0, 31);
    idle(8);
    reserve_stream();
    victim_stream();
    age_order();
    deep_queues();
  endtask

  // Reuse a register after a dead long write
  task dead_long_reuse();
    $display("directed: reuse after a dead long write");
    for (int variant = 0; variant < 2; variant++) begin
      isq_op dead;
      isq_op writer;
      isq_op reader;
      isq_op late_reader;
      int tag;
      dead = make(0, -1, -1, 1'b1);
      dead.reserve_delay = 6;
      dead.expected_extra = 0;
      send_now(dead);
      tag = int'(dead.dst_tag);
      rename.retire(tag);
      while (!rename.free_reg[tag] && cycle < cycle_limit)
        tick();
      if (dead.writeback_cycle < 0 || cycle != dead.writeback_cycle + 2)
        model.stimulus_error($sformatf("register %02h freed in cycle %0d after a writeback in cycle %0d", tag, cycle, dead.writeback_cycle));
      writer = make_writing(tag, -1, variant == 1);
      writer.expected_extra = 0;
      send_now(writer);
      reader = make(1, tag);
      reader.expected_extra = 0;
      send_now(reader);
      idle(6);
      late_reader = make(2, tag);
      late_reader.expected_extra = 0;
      send_now(late_reader);
      end_scenario();
    end
  endtask

  // Reset in mid-traffic
  task reset_cases();
    $display("directed: reset in mid-traffic with transfers around it");
    for (int length = 2; length <= 3; length++) begin
      isq_op first_group [4];
      isq_op reader;
      int start;
      int written;
      rename.source_percent = 60;
      for (int step = 0; step < 30; step++) begin
        if (offer_count() == 0) begin
          rename.random_group(cycle);
          offer = rename.group;
        end
        tick();
      end

      // Offer groups before and in the first reset cycle
      if (offer_count() == 0) begin
        rename.random_group(cycle);
        offer = rename.group;
      end
      tick();
      if (offer_count() == 0) begin
        rename.random_group(cycle);
        offer = rename.group;
      end
      start = cycle;
      reset_value = 1'b0;
      tick();

      // Offer a group through the end of the reset
      for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 16; word++)
          rename.mark_undefined(bank * 64 + word);
        write_register(bank * 64 + 16, start + length);
      end
      written = 16;
      for (int k = 0; k < 4; k++) begin
        first_group[k] = make(k, old_register(k, k), old_register(k, k));
        first_group[k].expected_extra = 0;
      end
      offer = first_group;
      while (cycle < start + length)
        tick();
      reset_value = 1'b1;
      while (offer_count() > 0 && cycle < start + length + 10)
        tick();
      if (last_transfer != start + length + 1)
        model.fail($sformatf("group offered from cycle %0d taken in cycle %0d, expected %0d", start + 1, last_transfer, start + length + 1));

      // Read a register written right after the reset
      reader = make(1, old_register(2, written), old_register(3, written));
      reader.expected_extra = 0;
      send_now(reader);
      end_scenario();
      retire_low_words(17);
      preload_words(0, 31);
    end
  endtask

  // Carry a long op across a reset
  task long_across_reset();
    isq_op producer;
    isq_op writer;
    isq_op reader;
    isq_op unwritten;
    int tag;
    $display("directed: long op in flight across a reset");
    producer = make(0, -1, -1, 1'b1);
    producer.reserve_delay = 8;
    send_now(producer);
    tag = int'(producer.dst_tag);
    idle(7);
    reset_dut(2);
    idle(1);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 8; word++) begin
        if (bank * 64 + word != tag)
          rename.mark_undefined(bank * 64 + word);
      end
    end
    writer = make_writing(tag);
    writer.expected_extra = 0;
    send_now(writer);
    reader = make(2, tag, old_register(1, 3));
    reader.expected_extra = 0;
    unwritten = make(3, old_register(3, 5), old_register(2, 6));
    unwritten.expected_extra = 0;
    send_now(reader, unwritten);
    end_scenario();
    retire_low_words(8);
    preload_words(0, 31);
  endtask

  // Check bank grants after a reset
  // Each pair has the same winner if the pointer phase is off by one cycle either way.
  task arbiter_after_reset();
    $display("directed: bank arbitration after a reset");
    reset_dut(2);
    idle(1);
    mark_low_words_undefined(32);
    for (int offset = 0; offset < 8; offset++) begin
      isq_op winner;
      isq_op loser;
      int phase;
      int bank;
      phase = (cycle + 2 - (last_reset_start + 3)) % 4;
      bank = (phase + 3) % 4;
      winner = make((phase + 1) % 4, old_register(bank, 2 * offset));
      loser = make((phase + 2) % 4, old_register(bank, 2 * offset + 1));
      winner.expected_extra = 0;
      loser.expected_extra = 1;
      send_now(loser, winner);
      end_scenario();
      idle(offset % 3);
    end
    retire_low_words(32);
    preload_words(0, 31);
  endtask

  task test_directed_c();
    reset_dut(initial_reset_length);
    preload_words(0, 31);
    idle(8);
    dead_long_reuse();
    reset_cases();
    long_across_reset();
    arbiter_after_reset();
    dead_long_reuse();
  endtask

  // Steer with uneven queues
  task steering_modes();
    isq_op producer;
    int backlog [4];
    $display("directed: steering modes");
    backlog = '{5, 3, 0, 1};
    producer = make(3, -1, -1, 1'b1);
    producer.reserve_delay = 60;
    send_now(producer);
    for (int i = 0; i < 5; i++) begin
      isq_op lanes [4];
      for (int p = 0; p < 4; p++)
        lanes[p] = i < backlog[p] ? make(p, int'(producer.dst_tag)) : null;
      send_now(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    for (int mode = 1; mode >= 0; mode--) begin
      configure(0, mode);
      for (int i = 0; i < 6; i++) begin
        isq_op lanes [4];
        for (int k = 0; k < 4; k++)
          lanes[k] = null;
        lanes[i % 4] = make(-1, i % 2 == 0 ? int'(producer.dst_tag) : -1);
        lanes[(i + 1) % 4] = make(-1);
        if (i >= 2)
          lanes[(i + 2) % 4] = make(i % 4);
        if (i >= 4)
          lanes[(i + 3) % 4] = make(-1, int'(producer.dst_tag));
        send_now(lanes[0], lanes[1], lanes[2], lanes[3]);
      end
    end
    end_scenario();
  endtask

  // Check the pick preference
  task pick_preferences();
    $display("directed: pick preference");
    for (int preference = 0; preference < 2; preference++) begin
      isq_op producer;
      isq_op older;
      isq_op younger;
      configure(1, preference);
      producer = make(0, -1, -1, 1'b1);
      producer.reserve_delay = 6;
      send_now(producer);
      older = make(2, int'(producer.dst_tag), old_register(3, 5));
      older.expected_extra = preference == 1 ? 0 : 1;
      send_now(older);
      younger = make(2, int'(producer.dst_tag));
      younger.expected_extra = preference == 1 ? 1 : 0;
      send_now(younger);
      end_scenario();
    end
    configure(1, 0);
  endtask

  // Check the insertion policies
  // Two consumers of one result conflict on its bank unless the result is cached.
  task insertion_policies();
    $display("directed: cache insertion policies");
    for (int policy = 0; policy < 4; policy++) begin
      isq_op producer;
      isq_op first;
      isq_op second;
      bit cached;
      configure(2, policy);

      // Wait for the result
      producer = make(0, -1, -1, 1'b1);
      producer.reserve_delay = 4;
      send_now(producer);
      first = make(1, int'(producer.dst_tag));
      second = make(2, int'(producer.dst_tag));
      send_now(first, second);
      drain();
      cached = policy == 0 || policy == 2;
      expect_pair($sformatf("insertion policy %0d, waiting consumers", policy), first, second,
                  producer.writeback_cycle + 5, producer.writeback_cycle + (cached ? 5 : 6));

      // Arrive after the result
      producer = make(0, -1, -1, 1'b1);
      producer.reserve_delay = 0;
      send_now(producer);
      while (producer.writeback_cycle < 0)
        tick();
      idle(3);
      first = make(1, int'(producer.dst_tag));
      second = make(2, int'(producer.dst_tag));
      send_now(first, second);
      drain();
      cached = policy == 0;
      expect_pair($sformatf("insertion policy %0d, later consumers", policy), first, second,
                  first.transfer_cycle + 5, first.transfer_cycle + (cached ? 5 : 6));
      end_scenario();
    end
    configure(2, 0);
  endtask

  // Invalidate a stale entry when a result is not inserted
  task stale_entry();
    isq_op first_writer;
    isq_op second_writer;
    isq_op reader;
    int tag;
    $display("directed: writeback of a cached tag under insertion policy none");
    first_writer = make(2);
    send_now(first_writer);
    tag = first_writer.dst_tag;
    rename.retire(tag);
    while (!rename.free_reg[tag] && cycle < cycle_limit)
      tick();
    configure(2, 1);
    second_writer = make_writing(tag);
    send_now(second_writer);
    while (second_writer.writeback_cycle < 0 && cycle < cycle_limit)
      tick();
    idle(2);
    reader = make(1, tag);
    reader.expected_extra = 0;
    send_now(reader);
    end_scenario();
    configure(2, 0);
  endtask

  // Check the replacement policies
  // One hit and one write tell least recently used from first in first out.
  task replacement_policies();
    $display("directed: cache replacement policies");
    for (int policy = 0; policy < 2; policy++) begin
      int tags [16];
      int extra;
      isq_op touch;
      isq_op probe;
      isq_op rival;
      configure(3, policy);
      idle(2);
      fill_cache(tags);
      touch = make(-1, tags[0]);
      send_now(touch);
      drain();
      extra = rename.find_free(2);
      write_register(extra, cycle + 1);
      idle(4);

      // Probe the first fill
      probe = make(-1, tags[0]);
      rival = make(-1, old_register(0, 7));
      send_now(probe, rival);
      drain();
      if (policy == 0) begin
        expect_cycle("replacement: hit entry kept", probe, probe.transfer_cycle + 5);
        expect_cycle("replacement: hit entry kept", rival, rival.transfer_cycle + 5);
      end else begin
        expect_pair("replacement: oldest entry evicted", probe, rival, probe.transfer_cycle + 5, probe.transfer_cycle + 6);
      end

      // Probe the second fill
      probe = make(-1, tags[1]);
      rival = make(-1, old_register(1, 8));
      send_now(probe, rival);
      drain();
      if (policy == 1) begin
        expect_cycle("replacement: second entry kept", probe, probe.transfer_cycle + 5);
        expect_cycle("replacement: second entry kept", rival, rival.transfer_cycle + 5);
      end else begin
        expect_pair("replacement: least recent entry evicted", probe, rival, probe.transfer_cycle + 5, probe.transfer_cycle + 6);
      end
      end_scenario();
      release_tags(tags);
      rename.retire(extra);
    end
    configure(3, 0);
  endtask

  // Replay after an eviction between select and stage R
  task replay_holdoffs();
    int holdoffs [3];
    holdoffs = '{0, 3, 15};
    $display("directed: replay hold-off");
    configure(3, 1);
    foreach (holdoffs[i]) begin
      int tags [16];
      int extra;
      isq_op victim_reader;
      isq_op dependent;
      isq_op killed_reader;
      isq_op late_reader;
      configure(4, holdoffs[i]);
      fill_cache(tags);
      extra = rename.find_free(3);
      write_register(extra, cycle + 1);
      victim_reader = make(1, tags[0]);
      victim_reader.expected_extra = 2 + holdoffs[i];
      send_now(victim_reader);
      dependent = make(2, int'(victim_reader.dst_tag));
      dependent.expected_extra = 0;
      send_now(dependent);

      // Dispatch in the kill cycle and in the cycle after it
      killed_reader = make(3, int'(victim_reader.dst_tag));
      killed_reader.expected_extra = 0;
      send_now(killed_reader);
      late_reader = make(0, int'(victim_reader.dst_tag));
      late_reader.expected_extra = 0;
      send_now(late_reader);
      end_scenario();
      release_tags(tags);
      rename.retire(extra);
    end
    configure(4, 2);
    configure(3, 0);
  endtask

  // Pass over an old op with a younger stream
  task ageout_limits();
    int limits [4];
    int preferences [4];
    limits = '{3, 8, 0, 8};
    preferences = '{0, 0, 0, 1};
    $display("directed: age-out limit");
    foreach (limits[i]) begin
      configure(5, limits[i]);
      configure(1, preferences[i]);
      for (int round = 0; round < 2; round++) begin
        isq_op producer;
        isq_op old_op;
        isq_op stream [$];
        int woken;
        int picked;
        producer = make(1, -1, -1, 1'b1);
        producer.reserve_delay = 6;
        send_now(producer);
        old_op = make(0, old_register(3, 9 + round), int'(producer.dst_tag));
        send_now(old_op);
        for (int step = 0; step < 40; step++) begin
          isq_op younger;
          younger = make(0);
          send_now(younger);
          rename.retire(int'(younger.dst_tag));
          stream.push_back(younger);
        end
        drain();

        // Check the second round only, since the first may start from a count left by earlier picks
        if (round == 1) begin
          woken = producer.writeback_cycle + 2;
          if (preferences[i] == 1)
            picked = woken;
          else if (limits[i] == 0)
            picked = stream[stream.size() - 1].transfer_cycle + 3;
          else
            picked = woken + limits[i];
          expect_cycle($sformatf("age-out limit %0d, preference %0d", limits[i], preferences[i]), old_op, picked + 3);
          foreach (stream[k]) begin
            int normal;
            normal = stream[k].transfer_cycle + 5;
            expect_cycle("age-out stream", stream[k], stream[k].transfer_cycle + 2 >= picked ? normal + 1 : normal);
          end
        end
        end_scenario();
      end
    end
    configure(5, 8);
    configure(1, 0);
  endtask

  // Send several packets in one group
  task packet_rules();
    isq_op producer;
    isq_op lanes [4];
    $display("directed: packet rules");
    producer = make(0, -1, -1, 1'b1);
    producer.reserve_delay = 30;
    send_now(producer);
    for (int i = 0; i < 4; i++)
      send_now(make(0, int'(producer.dst_tag)), make(1, int'(producer.dst_tag)));

    // Let the higher lane win
    send_now(null, rename.new_config(0, 1), null, rename.new_config(0, 0));
    send_now(make(-1), make(-1), make(-1));
    send_now(rename.new_config(0, 0), null, rename.new_config(0, 65535), null);
    send_now(make(-1), make(-1), make(-1));

    // Ignore unknown registers
    send_now(rename.new_config(9, 0), rename.new_config(15, 65535), rename.new_config(6, 0), rename.new_config(0, 2));
    send_now(make(-1), make(-1));
    for (int k = 0; k < 4; k++)
      lanes[k] = rename.new_config(k, 0);
    send_now(lanes[0], lanes[1], lanes[2], lanes[3]);
    send_now(make(-1), make(-1), make(-1), make(-1));
    end_scenario();
  endtask

  // Fill every cache slot under insertion policy "all", then invalidate every slot by writes under policy "none"
  task invalidate_slots();
    int tags [16];
    int listed [$];
    $display("cache: fill every slot, then invalidate every slot");
    configure(2, 0);
    fill_cache(tags);
    foreach (tags[i])
      listed.push_back(tags[i]);
    probe_registers("cached under policy all", listed, 1'b1);
    configure(2, 1);
    rewrite_registers(listed);
    probe_registers("read from the bank after an invalidating write", listed, 1'b0);
    release_tags(tags);
  endtask

  // Take a result for a consumer that waits for its other source, and none for a consumer already gone
  task waiting_woken();
    isq_op partner;
    isq_op producer;
    isq_op consumer;
    isq_op quick;
    isq_op follower;
    int taken [$];
    int skipped [$];
    $display("cache: waiting consumers woken before the writeback");
    configure(2, 2);
    partner = make(1, -1, -1, 1'b1);
    partner.reserve_delay = 8;
    partner.expected_extra = 0;
    producer = make(2);
    producer.expected_extra = 0;
    consumer = make(3, int'(producer.dst_tag), int'(partner.dst_tag));
    consumer.expected_extra = 0;
    send_now(partner, producer, consumer);
    quick = make(2);
    quick.expected_extra = 0;
    follower = make(0, int'(quick.dst_tag));
    follower.expected_extra = 0;
    send_now(quick, follower);
    drain();
    taken.push_back(int'(producer.dst_tag));
    taken.push_back(int'(partner.dst_tag));
    skipped.push_back(int'(quick.dst_tag));
    probe_registers("taken for a waiting consumer", taken, 1'b1);
    probe_registers("not taken after its consumer issued", skipped, 1'b0);

    // Invalidate both entries, so that the cache is empty again
    configure(2, 1);
    rewrite_registers(taken);
    end_scenario();
  endtask

  // Wake sixteen consumers in one queue by long results under insertion policy "waiting consumer"
  // The producers issue first, on every port in turn. The cache is empty at the start, so the k-th result
  // to return takes slot k. The consumers are long ops, so that reservations of the producers on their
  // own port cannot delay them.
  task waiting_round(int home, int order [16], output int results [$]);
    isq_op producers [16];
    isq_op consumers [$];
    int unconsumed [$];
    $display("cache: sixteen waiting consumers on port %0d, the first one reading slot %0d", home, order[0]);
    results.delete();
    configure(2, 2);
    for (int i = 0; i < 16; i++) begin
      producers[i] = make((home + i) % 4, -1, -1, 1'b1);
      producers[i].reserve_delay = 20 + order[i] - i / 4;
      producers[i].expected_extra = 0;
      results.push_back(int'(producers[i].dst_tag));
    end
    for (int g = 0; g < 4; g++)
      send_now(producers[4 * g], producers[4 * g + 1], producers[4 * g + 2], producers[4 * g + 3]);
    for (int i = 0; i < 16; i++) begin
      isq_op consumer;
      consumer = make(home, results[i], results[i], 1'b1);
      consumer.reserve_delay = 20;
      consumer.expected_extra = 0;
      send_now(consumer);
      consumers.push_back(consumer);
    end
    drain();
    for (int i = 0; i < 16; i += 5)
      unconsumed.push_back(int'(consumers[i].dst_tag));
    probe_registers("taken for a waiting consumer", results, 1'b1);
    probe_registers("not taken without a consumer", unconsumed, 1'b0);
  endtask

  // Fill every queue with ops that wait for one long result, and return results that nothing reads
  task parked_queues(int wake_port);
    isq_op producer;
    isq_op first_parked [4];
    int unread [$];
    int parked_results [$];
    int taken [$];
    $display("cache: every queue full of ops waiting on port %0d, unread results on every port", wake_port);
    configure(2, 2);
    producer = make(wake_port, -1, -1, 1'b1);
    producer.reserve_delay = 40;
    producer.expected_extra = 0;
    send_now(producer);
    for (int i = 0; i < 16; i++) begin
      isq_op lanes [4];
      for (int q = 0; q < 4; q++) begin
        lanes[q] = make(q, int'(producer.dst_tag));
        lanes[q].expected_extra = i;
        if (i == 0)
          first_parked[q] = lanes[q];
      end
      send(lanes[0], lanes[1], lanes[2], lanes[3]);
    end

    // Return two unread results on every port while the queues are full
    for (int k = 0; k < 8; k++) begin
      int tag;
      tag = rename.find_free(k % 4);
      write_register(tag, -1);
      unread.push_back(tag);
    end
    drain();
    if (rename.written_cycle[unread[7]] >= producer.writeback_cycle)
      model.stimulus_error("unread results returned after the parked ops woke");
    for (int q = 0; q < 4; q++)
      parked_results.push_back(int'(first_parked[q].dst_tag));
    taken.push_back(int'(producer.dst_tag));
    probe_registers("unread result beside full queues", unread, 1'b0);
    probe_registers("parked op result beside waiting ops", parked_results, 1'b0);
    probe_registers("taken for sixty-four waiting consumers", taken, 1'b1);
    end_scenario();
    foreach (unread[i])
      rename.retire(unread[i]);
  endtask

  // Reinsert an invalidated tag in the cycle of another insertion from a lower port
  // The lower port takes slot 0, the lowest invalid slot, although slot 0 last held the other tag. Slot 1 was
  // written before slot 0, and the two keep that order, so after fourteen more writes the next write evicts
  // the reinserted tag from slot 1. The cache must be empty at the start.
  task stale_reinsert(int stale_port);
    int stale_tag;
    int first;
    int last;
    int at;
    int fills [$];
    int kept [$];
    int evicted [$];
    $display("cache: reinsert an invalidated tag on port %0d beside a new insertion", stale_port);
    configure(2, 0);
    stale_tag = rename.find_free(stale_port);
    write_register(stale_tag, -1);
    while (!cluster.idle())
      tick();
    idle(2);
    evicted.push_back(stale_tag);
    configure(2, 1);
    rewrite_registers(evicted);

    // Write both tags in one cycle, then fill the other slots
    configure(2, 0);
    first = rename.find_free(stale_port - 1);
    at = cycle + 2;
    write_register(first, at);
    write_register(stale_tag, at);
    for (int k = 0; k < 14; k++) begin
      int tag;
      tag = rename.find_free(k % 4);
      write_register(tag, at + 1 + k);
      fills.push_back(tag);
    end
    last = rename.find_free(3);
    write_register(last, at + 15);
    while (!cluster.idle())
      tick();
    idle(2);
    kept.push_back(first);
    kept.push_back(fills[0]);
    kept.push_back(last);
    probe_registers("kept beside a reinsertion", kept, 1'b1);
    probe_registers("reinserted tag evicted first", evicted, 1'b0);

    // Empty the cache for the next step
    kept.delete();
    kept.push_back(first);
    kept.push_back(last);
    foreach (fills[i])
      kept.push_back(fills[i]);
    configure(2, 1);
    rewrite_registers(kept);
    end_scenario();
    rename.retire(stale_tag);
    foreach (kept[i])
      rename.retire(kept[i]);
  endtask

  // Check slot invalidation and the insertion policy "waiting consumer"
  task cache_slots();
    invalidate_slots();
    waiting_woken();

    // Empty the cache after each round, so that the next one fills the slots in return order
    for (int round = 0; round < 8; round++) begin
      int home;
      int order [16];
      int results [$];
      home = round % 4;
      for (int i = 0; i < 16; i++) begin
        order[i] = (7 * i + 5 * home) % 16;
        if (round >= 4)
          order[i] = 15 - order[i];
      end
      configure(3, round % 2);
      waiting_round(home, order, results);
      configure(2, 1);
      rewrite_registers(results);
      probe_registers("read from the bank after an invalidating write", results, 1'b0);
      end_scenario();
    end
    configure(3, 0);
    for (int port = 1; port < 4; port++)
      stale_reinsert(port);
    for (int port = 0; port < 4; port++)
      parked_queues(port);
    configure(2, 0);
  endtask

  task test_config();
    reset_dut(initial_reset_length);
    preload_words(0, 31);
    idle(8);
    steering_modes();
    pick_preferences();
    insertion_policies();
    stale_entry();
    replacement_policies();
    replay_holdoffs();
    ageout_limits();
    packet_rules();
    cache_slots();

    // Change settings under random traffic
    $display("config: random traffic with packets");
    rename.config_percent = 8;
    retire_low_words(32);
    preload_words(0, 39);
    for (int step = 0; step < 1500; step++) begin
      if (offer_count() == 0 && random.chance(80)) begin
        rename.random_group(cycle);
        offer = rename.group;
      end
      tick();
    end
  endtask

  // Reset random traffic repeatedly
  task test_reset();
    int lengths [8];
    lengths = '{2, 3, 2, 4, 2, 6, 2, 3};
    cluster.noise_in_reset = 1;
    rename.config_percent = 5;
    rename.long_percent = 20;
    cluster.reserve_delay_max = 8;
    reset_dut(initial_reset_length);
    preload_words(0, 39);
    foreach (lengths[i]) begin
      int run;
      int start;
      run = random.range(100, 300);
      for (int step = 0; step < run; step++) begin
        if (offer_count() == 0 && random.chance(85)) begin
          rename.random_group(cycle);
          offer = rename.group;
        end
        tick();
      end

      // Offer groups before and in the first reset cycle
      for (int k = 0; k < 2; k++) begin
        if (offer_count() == 0) begin
          rename.random_group(cycle);
          offer = rename.group;
        end
        if (k == 1)
          reset_value = 1'b0;
        tick();
      end
      start = last_reset_start;
      $display("reset: %0d cycles from cycle %0d", lengths[i], start);

      // Map unwritten and freshly written registers
      for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 12; word++)
          rename.mark_undefined(bank * 64 + word);
        for (int word = 12; word < 36; word++)
          write_register(bank * 64 + word, word == 12 ? start + lengths[i] : -1);
      end
      rename.random_group(cycle);
      offer = rename.group;
      while (cycle < start + lengths[i])
        tick();
      reset_value = 1'b1;
      while (offer_count() > 0 && cycle < start + lengths[i] + 10)
        tick();
      if (last_transfer != start + lengths[i] + 1)
        model.fail($sformatf("group offered during the reset taken in cycle %0d, expected %0d", last_transfer, start + lengths[i] + 1));
    end
    for (int step = 0; step < 300; step++) begin
      if (offer_count() == 0 && random.chance(85)) begin
        rename.random_group(cycle);
        offer = rename.group;
      end
      tick();
    end
  endtask

  // Run the test that the plusargs name
  task run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random = new(64'(seed) * 64'h0000_0001_0000_0003 + 64'(test_name.len()));
    model = new();
    rename = new(random);
    cluster = new(random, model, rename);
    cycle = -1;
    cycle_limit = 20000;
    // Hold rst_n low from time 0, so that the cycle before the first edge is the first cycle of reset
    initial_reset_length = test_name == "reset" ? 1 : 3;
    reset_value = 1'b0;
    void'(model.set_reset_pin(-1, 1'b0));
    ready_seen = 1'b0;
    last_transfer = -1;
    reset_count = 1;
    last_reset_start = -1;
    pins.scan_en = 1'b0;
    pins.scan_in = 8'h00;
    clear_offer();
    drive_pins(4'h0, 32'h0, 256'h0, 4'h0);
    $display("test %s, seed %0d", test_name, seed);

    // Wait for a rising edge first, because a four-state clock falls from unknown at time 0
    @(posedge pins.clk);
    @(negedge pins.clk);
    cycle = 0;
    observe();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed_a": test_directed_a();
      "directed_b": test_directed_b();
      "directed_c": test_directed_c();
      "config": test_config();
      "reset": test_reset();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_test();
  endtask
endclass
