--- a/rtl/slice/recency_unit.sv
+++ b/rtl/slice/recency_unit.sv
@@ -149,6 +149,7 @@
   logic                 initial_victim_dirty;
   logic                 read_update;
   logic                 initial_update;
+  logic                 keep_word;
   logic [WORD_W-1:0]    read_hit_move;
   logic [WORD_W-1:0]    read_victim_move;
   logic [WORD_W-1:0]    initial_hit_move;
@@ -215,7 +216,9 @@
     end
   end
 
-  assign next_word = macro_bad ? initial_next : read_next;
+  // a stash line that hits a way still marked unread leaves the word as it was read
+  assign keep_word = update_unread && |(hit & current_word[RECENCY_UNREAD_LSB +: WAYS]);
+  assign next_word = macro_bad ? initial_next : keep_word ? current_word : read_next;
 
   // update register; every lookup writes its set back
   always_ff @(posedge clk) begin
