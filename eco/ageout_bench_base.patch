diff -ru a/tb/isq_bench.sv b/tb/isq_bench.sv
--- a/tb/isq_bench.sv
+++ b/tb/isq_bench.sv
@@ -1927,6 +1927,10 @@
       end
       tick();
     end
+
+    // Change the age-out limit in mid-traffic
+    drain();
+    test_ageout_change();
   endtask
 
   // Reset random traffic repeatedly
@@ -1990,6 +1994,209 @@
     end
   endtask
 
+  // Check each op of a list against its planned issue cycle
+  // One failure covers the whole list, because a pick in the wrong cycle moves every later op of the port.
+  function void expect_cycles(string what, isq_op ops [$], int planned [$]);
+    int missed;
+    int first;
+    missed = 0;
+    first = -1;
+    foreach (ops[i]) begin
+      if (ops[i].issue_cycle != planned[i]) begin
+        if (missed == 0)
+          first = i;
+        missed++;
+      end
+    end
+    if (missed > 0)
+      model.fail($sformatf("%s: %0d of %0d ops off their cycle, first op %0d in cycle %0d, expected %0d",
+                           what, missed, ops.size(), ops[first].id, ops[first].issue_cycle, planned[first]));
+  endfunction
+
+  function void report_round(string what, int errors_before);
+    if (model.errors == errors_before)
+      $display("ageout: %s: passed", what);
+    else
+      $display("ageout: %s: %0d check%s failed", what, model.errors - errors_before,
+               model.errors - errors_before == 1 ? "" : "s");
+  endfunction
+
+  // Clear the count with a limit of 0, then set cached first and the round's limit
+  task ageout_settings(int limit);
+    configure(1, 0);
+    configure(2, 2);
+    configure(5, 0);
+    configure(5, limit);
+  endtask
+
+  // Change the limit by a packet in the cycle of the W1 that wakes port 1, or in the cycle after it
+  // The old op reads bank 1 and the long result, and the ten younger ops read only the result, which W1
+  // puts into the cache. Cached first passes over the old op from the first cycle of the wake, and the
+  // count rises by one a cycle until it reaches the limit that holds in that cycle.
+  task ageout_change_at_wake(int old_limit, int new_limit, int offset);
+    isq_op producer;
+    isq_op old_op;
+    isq_op younger [$];
+    int planned [$];
+    int start;
+    int wake;
+    int changed;
+    int picked;
+    int slot;
+    int errors;
+    string what;
+    what = $sformatf("case A, limit %0d to %0d", old_limit, new_limit);
+    errors = model.errors;
+    ageout_settings(old_limit);
+
+    // Send the long producer on port 3 with the old op, then ten readers of its result
+    producer = make(3, -1, -1, 1'b1);
+    producer.reserve_delay = 4;
+    old_op = make(1, old_register(1, 9), int'(producer.dst_tag));
+    start = cycle;
+    send_now(producer, old_op);
+    wake = start + 5 + producer.reserve_delay + 6;
+    for (int i = 0; i < 10; i++) begin
+      younger.push_back(make(1, int'(producer.dst_tag)));
+      send_now(younger[$]);
+    end
+
+    // Send the packet, whose value holds from two cycles after its transfer
+    while (cycle < wake + offset)
+      tick();
+    changed = cycle;
+    configure(5, new_limit);
+    picked = wake + 1;
+    while (picked - wake - 1 < (picked >= changed + 2 ? new_limit : old_limit))
+      picked++;
+    $display("ageout: %s by a packet in cycle %0d, W1 in cycle %0d, old op due in cycle %0d",
+             what, changed, wake, picked + 3);
+
+    // Follow with ops without sources
+    for (int i = 0; i < 4; i++) begin
+      younger.push_back(make(1));
+      send_now(younger[$]);
+    end
+    end_scenario();
+
+    // Plan one pick a cycle from the wake, in age order around the old op's
+    slot = wake + 1;
+    foreach (younger[i]) begin
+      if (slot == picked)
+        slot++;
+      planned.push_back(slot + 3);
+      slot++;
+    end
+    if (producer.writeback_cycle != wake - 1)
+      model.stimulus_error($sformatf("%s: long op %0d written back in cycle %0d, planned %0d",
+                                     what, producer.id, producer.writeback_cycle, wake - 1));
+    expect_cycle({what, ", long producer"}, producer, start + 5);
+    expect_cycle({what, ", old op"}, old_op, picked + 3);
+    expect_cycles({what, ", younger ops"}, younger, planned);
+    report_round(what, errors);
+  endtask
+
+  // Raise the limit while port 1's old op is refused the bank that a two-read op of port 2 holds
+  // Reservations on port 2 in cycles hold to hold + 24 keep its one-cycle pair op waiting, so the pair
+  // holds bank 1 from hold + 1 to hold + 26. With a limit of 1, port 1 picks oldest first from hold + 1,
+  // selects nothing while the old op is refused, and the count reaches 3 by hold + 3, when the packet
+  // of hold + 1 has raised the limit.
+  task ageout_raise_in_hold(int new_limit);
+    isq_op producer;
+    isq_op old_op;
+    isq_op pair_op;
+    isq_op holders [$];
+    isq_op younger [$];
+    int holder_cycles [$];
+    int planned [$];
+    int start;
+    int hold;
+    int slot;
+    int errors;
+    string what;
+    what = $sformatf("case B, limit 1 to %0d", new_limit);
+    errors = model.errors;
+    ageout_settings(1);
+
+    // Plan the producer, the old op and the long ops of port 2, whose reservations start in cycle hold
+    start = cycle;
+    hold = start + 27;
+    producer = make(3, -1, -1, 1'b1);
+    producer.reserve_delay = hold - 12 - start;
+    old_op = make(1, old_register(1, 12), int'(producer.dst_tag));
+    for (int k = 0; k < 25; k++) begin
+      holders.push_back(make(2, -1, -1, 1'b1));
+      holders[k].reserve_delay = hold - start - 5;
+      holder_cycles.push_back(start + 5 + k);
+    end
+
+    // Send one long op a cycle, behind the producer and the old op and beside eight readers of the result
+    send_now(producer, old_op, holders[0]);
+    for (int k = 1; k < 25; k++) begin
+      if (k <= 8) begin
+        younger.push_back(make(1, int'(producer.dst_tag)));
+        send_now(holders[k], younger[$]);
+      end else begin
+        send_now(holders[k]);
+      end
+    end
+
+    // Send the pair op, a candidate from cycle hold, then the packet in hold + 1
+    pair_op = make(2, old_register(1, 2), old_register(1, 3));
+    send_now(pair_op);
+    while (cycle < hold + 1)
+      tick();
+    configure(5, new_limit);
+    $display("ageout: %s by a packet in cycle %0d, pair op started in cycle %0d, younger picks until cycle %0d",
+             what, hold + 1, hold, hold + new_limit - 1);
+
+    // Follow with ops without sources
+    for (int i = 0; i < 7; i++) begin
+      younger.push_back(make(1));
+      send_now(younger[$]);
+    end
+    end_scenario();
+
+    // Plan a younger pick in hold, none in hold + 1 and hold + 2, and one a cycle from hold + 3 while the
+    // count of 2 + i stays below the new limit. The rest follow the old op, granted in hold + 27.
+    slot = hold + 28;
+    foreach (younger[i]) begin
+      if (i == 0) begin
+        planned.push_back(hold + 3);
+      end else if (2 + i < new_limit) begin
+        planned.push_back(hold + 2 + i + 3);
+      end else begin
+        planned.push_back(slot + 3);
+        slot++;
+      end
+    end
+    if (producer.writeback_cycle != hold - 2)
+      model.stimulus_error($sformatf("%s: long op %0d written back in cycle %0d, planned %0d",
+                                     what, producer.id, producer.writeback_cycle, hold - 2));
+    expect_cycle({what, ", long producer"}, producer, start + 5);
+    expect_cycles({what, ", long ops of port 2"}, holders, holder_cycles);
+    expect_cycle({what, ", pair op"}, pair_op, hold + 29);
+    expect_cycle({what, ", old op"}, old_op, hold + 30);
+    expect_cycles({what, ", younger ops"}, younger, planned);
+    report_round(what, errors);
+  endtask
+
+  // Lower and raise the age-out limit in mid-traffic
+  // The old ops and the pair op read words below 28, which are out of the cache, because the last
+  // sixteen writes of the preload fill it and the rounds insert only the long producers' results.
+  task test_ageout_change();
+    reset_dut(initial_reset_length);
+    preload_words(0, 31);
+    idle(8);
+    ageout_change_at_wake(10, 1, 0);
+    ageout_change_at_wake(2, 3, 1);
+    ageout_raise_in_hold(4);
+    ageout_raise_in_hold(8);
+    ageout_raise_in_hold(15);
+    configure(5, 8);
+    configure(2, 0);
+  endtask
+
   // Run the test that the plusargs name
   task run();
     if (!$value$plusargs("test=%s", test_name))
@@ -2023,6 +2230,7 @@
     cycle = 0;
     observe();
     case (test_name)
+      "ageout_change": test_ageout_change();
       "workload": test_workload();
       "random": test_random();
       "directed_a": test_directed_a();
