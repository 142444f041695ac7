--- a/tb/stash_cache_model.sv
+++ b/tb/stash_cache_model.sv
@@ -484,11 +484,23 @@
       else
         owners[slot] = owners[slot] | (3'b010 << port);
       dirty[slot] = 1;
-      move_rank(unit, set, way, insertion_rank(set));
+      // a line still marked unread keeps its rank
+      if (!(last_hit && unread[slot]))
+        move_rank(unit, set, way, insertion_rank(set));
       unread[slot] = 1;
       last_way = way;
     endfunction
 
+    // the way of highest rank in a set, leaving one way out
+    function int highest_other(int unit, int set, int other);
+      int best;
+      best = -1;
+      for (int way = 0; way < WAYS; way++)
+        if (way != other && (best < 0 || rank[index(unit, set, way)] > rank[index(unit, set, best)]))
+          best = way;
+      return best;
+    endfunction
+
     function string set_text(int unit, int set);
       string text;
       text = "";
--- a/tb/stash_cache_tb.sv
+++ b/tb/stash_cache_tb.sv
@@ -2629,6 +2629,8 @@
       wait_quiet(2000);
     end
 
+    stash_rank_cases();
+
     // six sets a bank: the four leaders, set bits all high, and alternate bits
     for (int unit = 0; unit < UNITS; unit++) begin
       sets[0] = SET_MRU_A;
@@ -2728,6 +2730,125 @@
     end
   endtask
 
+  // stash lines that hit an unread line
+  // In each bank, eight dirty lines fill a set. A stash line that hits line 3 while it has been read
+  // takes the insertion rank; reads of the line of highest rank then push line 3 down, and further
+  // stash lines that hit it while it is unread keep its rank. Core reads of another line of the set
+  // follow each of these stash lines by 0 to 9 cycles, so that some meet it back to back in the bank
+  // and read the set's word through the recency bypass; a read and a stash line that keeps its rank
+  // give the same ranks in either order. Misses then write the lines back in rank order, which shows
+  // every rank. The new lines then take a stash line, a core read and a second stash line, which
+  // takes the insertion rank because the read cleared the unread bit.
+  localparam int KEPT_ROUNDS = 10;
+
+  task automatic stash_rank_cases();
+    exact_step_t steps[$];
+    int sets[3];
+    int way;
+    line_t line;
+    core_op ops[$];
+    stash_item items[$];
+    longint start;
+    bit busy;
+    exact_mask(1, 'hff);
+    sets[0] = SET_MRU_A;
+    sets[1] = SET_ALT_A;
+    sets[2] = 42;
+    foreach (sets[index]) begin
+      for (int fill = 0; fill < WAYS; fill++) begin
+        steps.delete();
+        for (int unit = 0; unit < UNITS; unit++)
+          steps.push_back(core_step(unit % CORES, make_line(unit, sets[index], fill, 'h2c00), fill % BEATS, 1'b1));
+        exact_batch(steps, $sformatf("set %0d fill %0d", sets[index], fill));
+      end
+
+      // line 3 read, then unread: the insertion rank, two places down, and kept there
+      steps.delete();
+      for (int unit = 0; unit < UNITS; unit++)
+        steps.push_back(stash_step(unit % STASH_PORTS, make_line(unit, sets[index], 3, 'h2c00)));
+      exact_batch(steps, $sformatf("set %0d stash line on a read line", sets[index]));
+      for (int read = 0; read < 2; read++) begin
+        steps.delete();
+        for (int unit = 0; unit < UNITS; unit++) begin
+          way = exact.highest_other(unit, sets[index], exact.find(unit, sets[index], tag_of(make_line(unit, sets[index], 3, 'h2c00))));
+          steps.push_back(core_step(unit % CORES, exact.line_at(unit, sets[index], way), read, 1'b0));
+        end
+        exact_batch(steps, $sformatf("set %0d read %0d", sets[index], read));
+      end
+
+      // stash lines on the unread line, each with a core read of the same set close behind
+      for (int round = 0; round < KEPT_ROUNDS; round++) begin
+        ops.delete();
+        items.delete();
+        exact.expected.delete();
+        fabric_seen.delete();
+        for (int unit = 0; unit < UNITS; unit++) begin
+          line = make_line(unit, sets[index], 3, 'h2c00);
+          items.push_back(stash_request(unit % STASH_PORTS, line));
+          exact.stash_access(line, unit % STASH_PORTS);
+        end
+        repeat (round) @(posedge clk);
+        for (int unit = 0; unit < UNITS; unit++) begin
+          way = exact.highest_other(unit, sets[index], exact.find(unit, sets[index], tag_of(make_line(unit, sets[index], 3, 'h2c00))));
+          line = exact.line_at(unit, sets[index], way);
+          ops.push_back(core_request(unit % CORES, line, round % BEATS, 1'b0));
+          exact.core_access(line, 1'b0);
+        end
+        start = cycle;
+        busy = 1'b1;
+        while (busy) begin
+          @(posedge clk);
+          busy = 1'b0;
+          foreach (ops[i])
+            if (ops[i].answered < 0)
+              busy = 1'b1;
+          foreach (items[i])
+            if (items[i].written == NEVER)
+              busy = 1'b1;
+          if (cycle - start > 3000) begin
+            fail($sformatf("set %0d kept round %0d does not complete", sets[index], round));
+            break;
+          end
+        end
+        repeat (6) @(posedge clk);
+        expect_fabric(exact.expected, $sformatf("set %0d kept round %0d", sets[index], round));
+      end
+
+      // misses write the lines back in rank order, line 3 from the rank that it kept
+      for (int miss = 0; miss < WAYS; miss++) begin
+        steps.delete();
+        for (int unit = 0; unit < UNITS; unit++)
+          steps.push_back(core_step(unit % CORES, make_line(unit, sets[index], WAYS + miss, 'h2c00), miss % BEATS, 1'b1));
+        exact_batch(steps, $sformatf("set %0d miss %0d", sets[index], miss));
+      end
+
+      // a stash line, a core read and a stash line on line 11: the read clears the unread bit, so the
+      // second stash line takes the insertion rank again
+      steps.delete();
+      for (int unit = 0; unit < UNITS; unit++)
+        steps.push_back(stash_step(unit % STASH_PORTS, make_line(unit, sets[index], 11, 'h2c00)));
+      exact_batch(steps, $sformatf("set %0d first stash line on line 11", sets[index]));
+      for (int read = 0; read < 2; read++) begin
+        steps.delete();
+        for (int unit = 0; unit < UNITS; unit++)
+          steps.push_back(core_step(unit % CORES, make_line(unit, sets[index], read == 0 ? 11 : 8, 'h2c00), read, 1'b0));
+        exact_batch(steps, $sformatf("set %0d read %0d after the first stash line", sets[index], read));
+      end
+      steps.delete();
+      for (int unit = 0; unit < UNITS; unit++)
+        steps.push_back(stash_step(unit % STASH_PORTS, make_line(unit, sets[index], 11, 'h2c00)));
+      exact_batch(steps, $sformatf("set %0d second stash line on line 11", sets[index]));
+      for (int miss = 0; miss < WAYS; miss++) begin
+        steps.delete();
+        for (int unit = 0; unit < UNITS; unit++)
+          steps.push_back(core_step(unit % CORES, make_line(unit, sets[index], 2 * WAYS + miss, 'h2c00), miss % BEATS, 1'b1));
+        exact_batch(steps, $sformatf("set %0d miss %0d after the read", sets[index], miss));
+      end
+    end
+    exact_mask(1, 'hfc);
+    check_selector(exact.selector);
+  endtask
+
   // lines of the banks test: one a way in sets 13, 21 and 42 of every bank, then spares
   function automatic line_t bank_line(int unit, int set, int index);
     return make_line(unit, set, index, 'h2400);
