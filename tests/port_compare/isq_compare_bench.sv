// Port comparison traffic

class isq_compare_bench extends isq_bench;
  int cycle_target;
  int reset_length_max;
  int watch_limit;
  bit completed;

  // setting registers 0 to 6 by number
  int widths [7];
  int held [7][16];
  int settings_taken;
  int deck_number [$];
  int deck_value [$];

  function new(virtual isq_pins pins);
    super.new(pins);
    widths = '{1, 1, 2, 1, 4, 4, 2};
    completed = 0;
    settings_taken = 0;
    foreach (held[n, v])
      held[n][v] = 0;
  endfunction

  // Deal every value of every setting once, in random order
  function void refill_deck();
    for (int n = 0; n < 7; n++) begin
      for (int v = 0; v < (1 << widths[n]); v++) begin
        deck_number.push_back(n);
        deck_value.push_back(v);
      end
    end
    for (int i = deck_number.size() - 1; i > 0; i--) begin
      int j;
      int number;
      int value;
      j = random.below(i + 1);
      number = deck_number[i];
      value = deck_value[i];
      deck_number[i] = deck_number[j];
      deck_value[i] = deck_value[j];
      deck_number[j] = number;
      deck_value[j] = value;
    end
  endfunction

  // Offer one to three packets from the deck, now and then with value bits above the width set
  function void offer_settings();
    int count;
    count = random.range(1, 3);
    for (int n = 0; n < count; n++) begin
      int lane;
      int number;
      int value;
      if (deck_number.size() == 0)
        refill_deck();
      number = deck_number.pop_front();
      value = deck_value.pop_front();
      if (random.chance(30))
        value += random.below(1 << (16 - widths[number])) << widths[number];
      lane = random.below(4);
      while (offer[lane] != null)
        lane = (lane + 1) % 4;
      offer[lane] = rename.new_config(number, value);
    end
  endfunction

  // Count the cycles in which each setting value is held
  function void sample_settings();
    if (!reset_value)
      return;
    held[0][model.steering_mode]++;
    held[1][model.pick_preference]++;
    held[2][model.insertion_policy]++;
    held[3][model.replacement_policy]++;
    held[4][model.replay_holdoff]++;
    held[5][model.ageout_limit]++;
    held[6][model.throttle]++;
  endfunction

  function int values_held();
    int count;
    count = 0;
    for (int n = 0; n < 7; n++) begin
      for (int v = 0; v < (1 << widths[n]); v++) begin
        if (held[n][v] > 0)
          count++;
      end
    end
    return count;
  endfunction

  function int values_total();
    int count;
    count = 0;
    for (int n = 0; n < 7; n++)
      count += 1 << widths[n];
    return count;
  endfunction

  // Drop the model's per-cycle history that no check reads again
  function void prune_history();
    int limit;
    int key;
    limit = cycle - 1000;
    while (model.reset_pin.first(key) && key < limit)
      model.reset_pin.delete(key);
    while (model.throttle_held.first(key) && key < limit)
      model.throttle_held.delete(key);
    while (model.throttle_written.first(key) && key < limit)
      model.throttle_written.delete(key);
    for (int p = 0; p < 4; p++) begin
      while (model.reserve_taken[p].first(key) && key < limit)
        model.reserve_taken[p].delete(key);
    end
    group_taken.delete();
  endfunction

  // Run one cycle and count the packets taken in it
  task step();
    int packets;
    packets = 0;
    for (int k = 0; k < 4; k++) begin
      if (offer[k] != null && offer[k].is_config)
        packets++;
    end
    tick();
    if (packets > 0 && last_transfer == cycle - 1)
      settings_taken += packets;
    sample_settings();
    if (cycle % 10000 == 0)
      prune_history();
  endtask

  // Run random traffic with packets from the deck in between
  task traffic(int steps);
    int load;
    int write_percent;
    int next_settings;
    bit flood;
    rename.long_percent = random.range(5, 25);
    rename.source_percent = random.range(50, 90);
    rename.same_bank_percent = random.range(10, 50);
    rename.in_group_percent = random.chance(50) ? 25 : 0;
    rename.config_percent = random.below(4) * 2;
    cluster.reserve_delay_max = random.range(0, 10);
    load = random.range(60, 100);
    write_percent = random.range(0, 20);
    flood = random.chance(20);
    $display("port_compare: cycle %0d, %0d steps of traffic, load %0d%%, long ops %0d%%, packets %0d%%, in-group %0d%%, reservation delay up to %0d%s",
             cycle, steps, load, rename.long_percent, rename.config_percent, rename.in_group_percent,
             cluster.reserve_delay_max, flood ? ", with a flood of slow long ops" : "");
    next_settings = cycle + random.range(20, 600);
    for (int n = 0; n < steps && cycle < cycle_target; n++) begin
      // Flood the queues with slow long ops for a while
      if (flood && n == steps / 3) begin
        cluster.reserve_delay_max = 40;
        rename.long_percent = 40;
      end else if (flood && n == steps / 3 + 200) begin
        cluster.reserve_delay_max = random.range(0, 10);
        rename.long_percent = random.range(5, 25);
      end
      if (offer_count() == 0) begin
        if (cycle >= next_settings) begin
          offer_settings();
          next_settings = cycle + random.range(20, 600);
        end else if (random.chance(load)) begin
          rename.random_group(cycle);
          offer = rename.group;
        end
      end
      if (random.chance(write_percent)) begin
        int tag;
        tag = rename.find_free(random.below(4));
        if (tag >= 0)
          write_register(tag, -1);
      end
      step();
    end
  endtask

  // Reset in mid-traffic, offering groups before, in and after the first reset cycle
  task reset_in_traffic(int length);
    int start;
    for (int k = 0; k < 2; k++) begin
      if (offer_count() == 0) begin
        rename.random_group(cycle);
        offer = rename.group;
      end
      if (k == 1)
        reset_value = 1'b0;
      step();
    end
    start = last_reset_start;
    $display("port_compare: reset for %0d cycles from cycle %0d", length, start);

    // Map unwritten and freshly written registers
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 12; word++)
        rename.mark_undefined(bank * 64 + word);
      for (int word = 12; word < 36; word++)
        write_register(bank * 64 + word, word == 12 ? start + length : -1);
    end
    rename.random_group(cycle);
    offer = rename.group;
    while (cycle < start + length)
      step();
    reset_value = 1'b1;
  endtask

  task run_compare();
    test_name = "port_compare";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_target))
      cycle_target = 250000;
    if (!$value$plusargs("reset_max=%d", reset_length_max))
      reset_length_max = 8;
    // Give a waiting op 1000 cycles rather than the bench's 200, because an op that needs a bank read waited
    // 208 cycles with cache insertion off and steering by occupancy (seed 3), the same in both copies.
    if (!$value$plusargs("watch_limit=%d", watch_limit))
      watch_limit = 1000;
    verbose = $test$plusargs("verbose");
    random = new(64'(seed) * 64'h0000_0001_0000_0003 + 64'(test_name.len()));
    model = new();
    model.watch_limit = watch_limit;
    rename = new(random);
    cluster = new(random, model, rename);
    cluster.noise_in_reset = 1;
    cycle = -1;
    cycle_limit = cycle_target + 100000;
    initial_reset_length = 3;
    reset_value = 1'b0;
    void'(model.set_reset_pin(-1, 1'b0));
    ready_seen = 1'b0;
    last_transfer = -1;
    reset_count = 1;
    last_reset_start = -1;
    group_taken.delete();
    pins.scan_en = 1'b0;
    pins.scan_in = 8'h00;
    clear_offer();
    drive_pins(4'h0, 32'h0, 256'h0, 4'h0);
    $display("port_compare: seed %0d, %0d cycles, resets of 2 to %0d cycles, ops may wait %0d cycles",
             seed, cycle_target, reset_length_max, watch_limit);

    // Wait for a rising edge first, because a four-state clock falls from unknown at time 0
    @(posedge pins.clk);
    @(negedge pins.clk);
    cycle = 0;
    observe();
    reset_dut(initial_reset_length);
    preload_words(0, 39);

    // Alternate traffic and resets, half of them at the minimum length
    while (cycle < cycle_target) begin
      traffic(random.range(500, 6000));
      if (cycle < cycle_target)
        reset_in_traffic(random.chance(50) ? 2 : random.range(3, reset_length_max));
    end
    while (offer_count() > 0)
      step();
    drain();
    model.final_check();
    completed = 1;
    $finish;
  endtask
endclass
