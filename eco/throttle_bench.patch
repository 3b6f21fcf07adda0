diff -ru a/tb/isq_bench.sv b/tb/isq_bench.sv
--- a/tb/isq_bench.sv
+++ b/tb/isq_bench.sv
@@ -21,6 +21,8 @@
   isq_cluster cluster;
   isq_op offer [4];
   isq_op scenario [$];
+  isq_op chain [4][$];
+  bit group_taken [int];
 
   function new(virtual isq_pins pins);
     this.pins = pins;
@@ -158,6 +160,7 @@
         trace_group();
       model.record_transfer(offer, cycle);
       last_transfer = cycle;
+      group_taken[cycle] = 1;
       clear_offer();
     end
   endfunction
@@ -1990,6 +1993,242 @@
     end
   endtask
 
+  // Offer four chained one-cycle ops, one a port
+  // Each op reads its port's previous result, and now and then the result two groups back or an old word
+  // of its own bank. The results stay forwarded or cached at every throttle value, so an op makes at most
+  // one bank read and no two ports read one bank, which keeps every issue at five cycles.
+  function void offer_chain_group();
+    for (int p = 0; p < 4; p++) begin
+      isq_op op;
+      int depth;
+      int choice;
+      op = rename.new_op();
+      depth = chain[p].size();
+      if (depth >= 1)
+        rename.add_source(op, 0, int'(chain[p][depth - 1].dst_tag));
+      choice = random.below(3);
+      if (choice == 0 && depth >= 2)
+        rename.add_source(op, 1, int'(chain[p][depth - 2].dst_tag));
+      else if (choice == 1)
+        rename.add_source(op, 1, old_register(p, random.below(12)));
+      claim(op, p);
+      op.expected_extra = 0;
+      offer[p] = op;
+      chain[p].push_back(op);
+      if (chain[p].size() > 6)
+        rename.retire(int'(chain[p].pop_front().dst_tag));
+    end
+  endfunction
+
+  // Offer a chained group in every cycle
+  task stream(int cycles);
+    repeat (cycles) begin
+      if (offer_count() == 0)
+        offer_chain_group();
+      tick();
+    end
+  endtask
+
+  // Finish the chains and free their registers
+  task end_stream();
+    while (offer_count() > 0)
+      tick();
+    drain();
+    for (int p = 0; p < 4; p++) begin
+      foreach (chain[p][i])
+        rename.retire(int'(chain[p][i].dst_tag));
+      chain[p].delete();
+    end
+    idle(3);
+  endtask
+
+  // Count the groups taken from cycle first to cycle last
+  function int groups_between(int first, int last);
+    int count;
+    count = 0;
+    for (int t = first; t <= last; t++) begin
+      if (group_taken.exists(t))
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Check the groups in each aligned window of four cycles while a group is offered in every cycle
+  function void check_windows(int value, int first, int last);
+    int start;
+    start = first;
+    while (model.phase_of(start) != 0)
+      start++;
+    for (int t = start; t + 3 <= last; t += 4) begin
+      int taken;
+      taken = groups_between(t, t + 3);
+      if (taken != 4 - value)
+        model.fail($sformatf("throttle %0d takes %0d groups in cycles %0d to %0d, expected %0d", value, taken, t, t + 3, 4 - value));
+    end
+  endfunction
+
+  // Check each cycle after a packet that changes the value, taken in cycle changed
+  // A group is offered in every cycle, and the old value still governs the two cycles after the packet.
+  function void check_change(int from, int to, int changed);
+    for (int t = changed + 1; t <= changed + 12; t++) begin
+      int value;
+      bit expected;
+      value = t <= changed + 2 ? from : to;
+      expected = model.throttle_allows(value, model.phase_of(t));
+      if (group_taken.exists(t) != expected)
+        model.fail($sformatf("throttle change from %0d to %0d in cycle %0d: group %s in cycle %0d, phase %0d",
+                             from, to, changed, expected ? "not taken" : "taken", t, model.phase_of(t)));
+    end
+  endfunction
+
+  // Write the throttle, with value bits above its width set at random
+  task set_throttle(int value);
+    send(rename.new_config(6, value + 4 * random.below(16384)));
+  endtask
+
+  // Hold a value under a group offered in every cycle
+  task hold_throttle(int value, int cycles);
+    int first;
+    set_throttle(value);
+    first = last_transfer + 3;
+    stream(cycles);
+    check_windows(value, first, cycle - 1);
+    $display("throttle: value %0d held, %0d groups taken in %0d cycles", value, groups_between(first, cycle - 1), cycle - first);
+    end_stream();
+  endtask
+
+  // Change the value in mid-traffic through every ordered pair of values
+  // Every other change sends two packets for the register in one group with an ignored register between
+  // them, so that the higher lane wins.
+  task change_throttle();
+    int values [13];
+    int from;
+    values = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
+    $display("throttle: value changes in mid-traffic");
+    from = 0;
+    stream(20);
+    for (int i = 1; i < 13; i++) begin
+      int changed;
+      while (offer_count() > 0)
+        tick();
+      if (i % 2 == 0)
+        send(rename.new_config(6, 3 - values[i]), rename.new_config(9, values[i]), null, rename.new_config(6, values[i] + 4 * random.below(16384)));
+      else
+        set_throttle(values[i]);
+      changed = last_transfer;
+      stream(16);
+      check_change(from, values[i], changed);
+      from = values[i];
+    end
+    end_stream();
+  endtask
+
+  // Hold a value under random traffic, which fills the queues now and then
+  task throttle_traffic(int value, int steps);
+    set_throttle(value);
+    $display("throttle: value %0d under random traffic", value);
+    for (int step = 0; step < steps; step++) begin
+      if (offer_count() == 0 && random.chance(90)) begin
+        rename.random_group(cycle);
+        offer = rename.group;
+      end
+      tick();
+    end
+  endtask
+
+  // Reset in mid-traffic with the throttle set, then take a group in the first cycle that can take one
+  // After the reset the throttle is 0, so a group is taken in each of the next eight cycles, and a new
+  // value counts its windows from the reset.
+  task throttle_reset(int value, int length, int after);
+    int start;
+    throttle_traffic(value, random.range(20, 60));
+
+    // Offer groups before and in the first reset cycle
+    for (int k = 0; k < 2; k++) begin
+      if (offer_count() == 0) begin
+        rename.random_group(cycle);
+        offer = rename.group;
+      end
+      if (k == 1)
+        reset_value = 1'b0;
+      tick();
+    end
+    start = last_reset_start;
+    $display("throttle: reset for %0d cycles from cycle %0d under value %0d", length, start, value);
+    for (int p = 0; p < 4; p++)
+      chain[p].delete();
+
+    // Map unwritten and freshly written registers
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int word = 0; word < 12; word++)
+        rename.mark_undefined(bank * 64 + word);
+      for (int word = 12; word < 36; word++)
+        write_register(bank * 64 + word, word == 12 ? start + length : -1);
+    end
+    rename.random_group(cycle);
+    offer = rename.group;
+    while (cycle < start + length)
+      tick();
+    reset_value = 1'b1;
+    while (offer_count() > 0 && cycle < start + length + 10)
+      tick();
+    if (last_transfer != start + length + 1)
+      model.fail($sformatf("group offered during the reset taken in cycle %0d, expected %0d", last_transfer, start + length + 1));
+
+    // Leave these groups' issue cycles free, since they meet the bank reads of the group taken after the reset
+    for (int i = 0; i < 8; i++) begin
+      offer_chain_group();
+      for (int p = 0; p < 4; p++)
+        offer[p].expected_extra = -1;
+      send_now(offer[0], offer[1], offer[2], offer[3]);
+    end
+    end_stream();
+    hold_throttle(after, 40);
+  endtask
+
+  task test_throttle();
+    rename.config_percent = 0;
+    cluster.reserve_delay_max = 6;
+    reset_dut(initial_reset_length);
+    preload_words(0, 39);
+    idle(8);
+    for (int value = 1; value <= 4; value++)
+      hold_throttle(value % 4, 200);
+    change_throttle();
+    for (int value = 1; value <= 4; value++)
+      throttle_traffic(value % 4, 400);
+    drain();
+    for (int round = 0; round < 6; round++)
+      throttle_reset(1 + round % 3, 2 + round % 4, 3 - round % 3);
+    set_throttle(0);
+  endtask
+
+  // Measure the groups taken at throttle 3 with a group offered in every cycle
+  task test_throttle_rate();
+    int warm;
+    int window;
+    int first;
+    int taken;
+    int rate;
+    warm = 100;
+    window = 2000;
+    reset_dut(initial_reset_length);
+    preload_words(0, 15);
+    idle(10);
+    set_throttle(3);
+    stream(warm);
+    first = cycle;
+    stream(window);
+    taken = groups_between(first, first + window - 1);
+    check_windows(3, first, first + window - 1);
+    end_stream();
+    rate = taken * 1000 / window;
+    $display("throttle_rate: %0d groups taken in %0d cycles", taken, window);
+    $display("FIGURE throttle_groups_per_kcycle %0d", rate);
+    if (rate != 250)
+      model.fail($sformatf("throttle 3 takes %0d groups per 1000 cycles, expected 250", rate));
+  endtask
+
   // Run the test that the plusargs name
   task run();
     if (!$value$plusargs("test=%s", test_name))
@@ -2011,6 +2250,9 @@
     last_transfer = -1;
     reset_count = 1;
     last_reset_start = -1;
+    group_taken.delete();
+    for (int p = 0; p < 4; p++)
+      chain[p].delete();
     pins.scan_en = 1'b0;
     pins.scan_in = 8'h00;
     clear_offer();
@@ -2030,6 +2272,8 @@
       "directed_c": test_directed_c();
       "config": test_config();
       "reset": test_reset();
+      "throttle": test_throttle();
+      "throttle_rate": test_throttle_rate();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
diff -ru a/tb/isq_ref_model.sv b/tb/isq_ref_model.sv
--- a/tb/isq_ref_model.sv
+++ b/tb/isq_ref_model.sv
@@ -75,6 +75,13 @@
   int replacement_policy;
   int replay_holdoff;
   int ageout_limit;
+  int throttle;
+
+  // throttle values by cycle
+  int throttle_written [int];
+  int throttle_held [int];
+  int throttle_cycle;
+  int last_reset_low;
 
   // ops since the last reset
   isq_op ops [int];
@@ -139,6 +146,9 @@
     stall_limit = 300;
     window_start = -1;
     window_end = -1;
+    throttle_cycle = -1;
+    throttle_held[-1] = 0;
+    last_reset_low = -1;
     reset_pin[-1] = 1;
     clear_state(0);
   endfunction
@@ -181,12 +191,15 @@
     replacement_policy = 0;
     replay_holdoff = 2;
     ageout_limit = 8;
+    throttle = 0;
     last_issue = c;
   endfunction
 
   // Record rst_n and report the first cycle of a reset
   function bit set_reset_pin(int c, bit value);
     reset_pin[c] = value;
+    if (!value)
+      last_reset_low = c;
     if (!value && pin(c - 1)) begin
       if (checking_from > c + 1)
         checking_from = c + 1;
@@ -204,6 +217,7 @@
       3: replacement_policy = int'(value[0]);
       4: replay_holdoff = int'(value[3:0]);
       5: ageout_limit = int'(value[3:0]);
+      6: throttle = int'(value[1:0]);
       default: ;
     endcase
   endfunction
@@ -242,8 +256,11 @@
 
     // Apply packets in lane order
     for (int k = 0; k < 4; k++) begin
-      if (lanes[k] != null && lanes[k].is_config)
+      if (lanes[k] != null && lanes[k].is_config) begin
         apply_setting(lanes[k].payload[3:0], lanes[k].payload[19:4]);
+        if (lanes[k].payload[3:0] == 4'd6)
+          throttle_written[c] = throttle;
+      end
     end
 
     // Reserve the destinations' ports
@@ -471,13 +488,56 @@
     end
   endfunction
 
+  // Follow the throttle value held in each cycle up to c
+  // A packet taken in cycle t is written at the end of its D1 cycle and holds from t + 2. The value is
+  // cleared from the registered reset, one cycle behind the pin.
+  function int throttle_in(int c);
+    while (throttle_cycle < c) begin
+      int t;
+      throttle_cycle++;
+      t = throttle_cycle;
+      if (!pin(t - 2))
+        throttle_held[t] = 0;
+      else if (throttle_written.exists(t - 2))
+        throttle_held[t] = throttle_written[t - 2];
+      else
+        throttle_held[t] = throttle_held[t - 1];
+    end
+    return throttle_held[c];
+  endfunction
+
+  // Count the phase from the pin, so that the second cycle with rst_n = 1 is phase 0
+  function int phase_of(int c);
+    return (c - 2 - last_reset_low) % 4;
+  endfunction
+
+  static function bit throttle_allows(int value, int phase);
+    case (value)
+      0: return 1'b1;
+      1: return phase != 3;
+      2: return phase % 2 == 0;
+      default: return phase == 0;
+    endcase
+  endfunction
+
+  // Check disp_ready against the reset, the throttle's phase and room in every queue
+  // Infer the depth from allowed phases alone, because the throttle holds disp_ready at 0 in the others.
   function void check_ready(int c, logic ready, int count [4]);
     int fullest;
+    int value;
+    int phase;
     if (!pin(c - 1)) begin
       if (ready !== 1'b0)
         fail("disp_ready is 1 in the cycle after rst_n was 0");
       return;
     end
+    value = throttle_in(c - 1);
+    phase = phase_of(c);
+    if (!throttle_allows(value, phase)) begin
+      if (ready !== 1'b0)
+        fail($sformatf("disp_ready is 1 in phase %0d under throttle %0d", phase, value));
+      return;
+    end
     fullest = 0;
     for (int p = 0; p < 4; p++) begin
       if (count[p] > fullest)
