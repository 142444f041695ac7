diff -ru a/tb/stash_cache_model.sv b/tb/stash_cache_model.sv
--- a/tb/stash_cache_model.sv
+++ b/tb/stash_cache_model.sv
@@ -303,6 +303,7 @@
     bit [7:0] core_mask;
     bit [7:0] stash_mask;
     int selector;
+    bit force_mru;
     fabric_expect_t expected[$];
     int last_way;
     bit last_hit;
@@ -327,6 +328,7 @@
       core_mask = 8'hfc;
       stash_mask = 8'h03;
       selector = 512;
+      force_mru = 0;
       parity_errors = 0;
       expected.delete();
     endfunction
@@ -409,7 +411,7 @@
         return INSERT_MRU;
       if (set == SET_ALT_A || set == SET_ALT_B)
         return INSERT_ALT;
-      return selector[9] ? INSERT_ALT : INSERT_MRU;
+      return selector[9] && !force_mru ? INSERT_ALT : INSERT_MRU;
     endfunction
 
     function void evict(int unit, int set, int way);
diff -ru a/tb/stash_cache_tb.sv b/tb/stash_cache_tb.sv
--- a/tb/stash_cache_tb.sv
+++ b/tb/stash_cache_tb.sv
@@ -930,11 +930,43 @@
   bit ring_frame_in_reset = 1'b0;
   int core_mask_values[$];
   int stash_mask_values[$];
+  int policy_values[$];
 
   function automatic int write_effect(int old_value, int data);
     return data[7:0] == 8'h00 ? old_value : int'(data[7:0]);
   endfunction
 
+  // the way masks and the policy register, each tracked as the set of values that it may hold
+  typedef int value_list_t[$];
+
+  function automatic bit tracked_register(int address);
+    return address >= 1 && address <= 3;
+  endfunction
+
+  function automatic value_list_t values_of(int address);
+    case (address)
+      1: return core_mask_values;
+      2: return stash_mask_values;
+      default: return policy_values;
+    endcase
+  endfunction
+
+  function automatic void set_values_of(int address, value_list_t values);
+    case (address)
+      1: core_mask_values = values;
+      2: stash_mask_values = values;
+      default: policy_values = values;
+    endcase
+  endfunction
+
+  function automatic int reset_value_of(int address);
+    return address == 1 ? 'hfc : address == 2 ? 'h03 : 0;
+  endfunction
+
+  function automatic int register_effect(int address, int old_value, int data);
+    return address == 3 ? data & 1 : write_effect(old_value, data);
+  endfunction
+
   function automatic bit contains(int values[$], int value);
     foreach (values[i])
       if (values[i] == value)
@@ -952,23 +984,23 @@
       exact.core_mask = core_mask_values[0][7:0];
     if (stash_mask_values.size() == 1)
       exact.stash_mask = stash_mask_values[0][7:0];
+    if (policy_values.size() == 1)
+      exact.force_mru = policy_values[0][0];
   endfunction
 
   function automatic void ring_check_answer(ring_op op, int value);
     int allowed[$];
     int prior[$];
     int reset_value;
-    bit mask_register;
-    mask_register = op.address == 1 || op.address == 2;
-    reset_value = op.address == 1 ? 'hfc : 'h03;
-    if (mask_register) begin
-      prior = op.address == 1 ? core_mask_values : stash_mask_values;
+    reset_value = reset_value_of(op.address);
+    if (tracked_register(op.address)) begin
+      prior = values_of(op.address);
       if (op.clk_reset_during)
         prior = op.prior_values;
       foreach (prior[i])
-        add_value(allowed, op.write ? write_effect(prior[i], op.data) : prior[i]);
+        add_value(allowed, op.write ? register_effect(op.address, prior[i], op.data) : prior[i]);
       if (op.clk_reset_during)
-        add_value(allowed, op.write ? write_effect(reset_value, op.data) : reset_value);
+        add_value(allowed, op.write ? register_effect(op.address, reset_value, op.data) : reset_value);
       if (!contains(allowed, value)) begin
         fail($sformatf("ring %s of register %0d returns %h", access_name(op.write), op.address, value));
         return;
@@ -978,28 +1010,23 @@
         if (!op.write) begin
           allowed.push_back(reset_value);
         end else begin
-          if (value == write_effect(reset_value, op.data))
+          if (value == register_effect(op.address, reset_value, op.data))
             allowed.push_back(value);
           foreach (op.prior_values[i])
-            if (write_effect(op.prior_values[i], op.data) == value)
+            if (register_effect(op.address, op.prior_values[i], op.data) == value)
               add_value(allowed, reset_value);
         end
       end else begin
         allowed.delete();
         allowed.push_back(value);
       end
-      if (op.address == 1)
-        core_mask_values = allowed;
-      else
-        stash_mask_values = allowed;
+      set_values_of(op.address, allowed);
       sync_exact_masks();
       return;
     end
     case (op.address)
       0: if (value[15:1] != 15'h0080)
           fail($sformatf("ring status reads %h", value));
-      3: if (value != 0)
-          fail($sformatf("ring register %0d reads %h", op.address, value));
       5: begin
         if (op.write && value != 0)
           fail($sformatf("parity_errors holds %0d after a write", value));
@@ -1041,14 +1068,11 @@
       return;
     op.lost = 1'b1;
     op.done = 1'b1;
-    if (op.write && (op.address == 1 || op.address == 2)) begin
-      values = op.address == 1 ? core_mask_values : stash_mask_values;
+    if (op.write && tracked_register(op.address)) begin
+      values = values_of(op.address);
       foreach (values[i])
-        add_value(values, write_effect(values[i], op.data));
-      if (op.address == 1)
-        core_mask_values = values;
-      else
-        stash_mask_values = values;
+        add_value(values, register_effect(op.address, values[i], op.data));
+      set_values_of(op.address, values);
     end
   endfunction
 
@@ -1058,7 +1082,7 @@
     if (op.done || op.clk_reset_during)
       return;
     op.clk_reset_during = 1'b1;
-    op.prior_values = op.address == 1 ? core_mask_values : stash_mask_values;
+    op.prior_values = values_of(op.address);
   endfunction
 
   function automatic void ring_check_slot();
@@ -1276,6 +1300,8 @@
     core_mask_values.push_back('hfc);
     stash_mask_values.delete();
     stash_mask_values.push_back('h03);
+    policy_values.delete();
+    policy_values.push_back(0);
   endfunction
 
   task automatic check_gated_outputs();
@@ -2726,6 +2752,93 @@
         fail($sformatf("selector count %0d after the leader misses", selector_value));
       check_selector(selector_value);
     end
+    policy_cases();
+  endtask
+
+  // policy register
+  // A stash line into a follower set of every bank, then core misses that write the set back in rank
+  // order, so that the stash line's insertion rank decides when it leaves. Steps from first on: eight
+  // core writes, the stash line, eight core reads.
+  task automatic policy_probe(int set, int first, string what);
+    exact_step_t steps[$];
+    line_t line;
+    for (int index = first; index < 2 * WAYS + 1; index++) begin
+      steps.delete();
+      for (int unit = 0; unit < UNITS; unit++) begin
+        line = make_line(unit, set, index, 'h5000);
+        if (index == WAYS)
+          steps.push_back(stash_step(unit % STASH_PORTS, line));
+        else
+          steps.push_back(core_step(unit % CORES, line, index % BEATS, index < WAYS));
+      end
+      exact_batch(steps, $sformatf("%s, set %0d step %0d", what, set, index));
+    end
+  endtask
+
+  task automatic policy_fill(int set, string what);
+    exact_step_t steps[$];
+    for (int index = 0; index < WAYS; index++) begin
+      steps.delete();
+      for (int unit = 0; unit < UNITS; unit++)
+        steps.push_back(core_step(unit % CORES, make_line(unit, set, index, 'h5000), index % BEATS, 1'b1));
+      exact_batch(steps, $sformatf("%s, set %0d step %0d", what, set, index));
+    end
+  endtask
+
+  task automatic expect_policy(int value, string what);
+    if (policy_values.size() != 1 || policy_values[0] != value || exact.force_mru != value[0])
+      fail($sformatf("%s: policy register tracked as %p, expected %0d", what, policy_values, value));
+  endtask
+
+  // The selector starts at 512 after the reset, so follower sets insert at rank 5 unless the
+  // register is set. Leader sets keep their ranks either way.
+  task automatic policy_cases();
+    int result;
+    clk_reset(4);
+    wait_ready();
+    wait_quiet(2000);
+    set_fabric(100, 6, 14, 1);
+    exact_mode = 1'b1;
+    exact_mask(1, 'hff);
+    policy_probe(7, 0, "policy clear");
+
+    // the register set by a ring write while core writes stream into every bank
+    fork
+      ring_access(1'b1, 3, 1, result);
+      policy_fill(9, "policy written in traffic");
+    join
+    expect_policy(1, "ring write in traffic");
+    policy_probe(9, WAYS, "policy set in traffic");
+    policy_probe(SET_ALT_A, 0, "rank-5 leaders with the policy set");
+    policy_probe(SET_MRU_B, 0, "MRU leaders with the policy set");
+    check_selector(exact.selector);
+
+    // the first stash line after the write's response takes the new value
+    policy_fill(11, "policy clear ahead");
+    ring_access(1'b1, 3, 0, result);
+    expect_policy(0, "ring write of 0");
+    policy_probe(11, WAYS, "first stash line after the policy is cleared");
+    policy_fill(13, "policy set ahead");
+    ring_access(1'b1, 3, 1, result);
+    expect_policy(1, "ring write of 1");
+    policy_probe(13, WAYS, "first stash line after the policy is set");
+
+    // a reset of ring_clk's domain alone keeps the register, one of clk's domain clears it
+    ring_reset(4);
+    ring_access(1'b0, 3, 0, result);
+    if (result != 1)
+      fail($sformatf("policy register reads %0d after a ring reset", result));
+    policy_probe(15, 0, "policy set, after a ring reset");
+    clk_reset(4);
+    wait_ready();
+    wait_quiet(2000);
+    expect_policy(0, "clk reset");
+    ring_access(1'b0, 3, 0, result);
+    if (result != 0)
+      fail($sformatf("policy register reads %0d after a clk reset", result));
+    exact_mask(1, 'hff);
+    policy_probe(17, 0, "policy cleared by a clk reset");
+    exact_mode = 1'b0;
   endtask
 
   // lines of the banks test: one a way in sets 13, 21 and 42 of every bank, then spares
@@ -3431,6 +3544,7 @@
     end
     core_mask_values.push_back('hfc);
     stash_mask_values.push_back('h03);
+    policy_values.push_back(0);
     ring_phase = 0.1 + 0.001 * (seed % 977);
     $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
 
