diff -ru a/rtl/top/config_registers.sv b/rtl/top/config_registers.sv
--- a/rtl/top/config_registers.sv
+++ b/rtl/top/config_registers.sv
@@ -16,7 +16,8 @@
   input  logic [PSEL_W-1:0]      selector,
   input  logic [BANK_COUNT-1:0]  parity_error,
   output logic [WAYS-1:0]        slice_core_way_mask [SLICES],
-  output logic [WAYS-1:0]        slice_stash_way_mask [SLICES]
+  output logic [WAYS-1:0]        slice_stash_way_mask [SLICES],
+  output logic                   force_mru
 );
 
   localparam logic [RING_ADDR_W-1:0] ADDR_STATUS = 8'h00;
@@ -42,6 +43,7 @@
   logic                  write_core_mask;
   logic                  write_stash_mask;
   logic                  write_parity;
+  logic                  write_policy;
   logic                  core_mask_clock;
   logic                  stash_mask_clock;
   logic                  parity_clock;
@@ -50,6 +52,7 @@
   assign write_core_mask = access_valid & access_write & (access_addr == ADDR_CORE_WAY_MASK) & (access_data[WAYS-1:0] != '0);
   assign write_stash_mask = access_valid & access_write & (access_addr == ADDR_STASH_WAY_MASK) & (access_data[WAYS-1:0] != '0);
   assign write_parity = access_valid & access_write & (access_addr == ADDR_PARITY_ERRORS);
+  assign write_policy = access_valid & access_write & (access_addr == ADDR_POLICY);
 
   // way masks
   clock_gate u_core_mask_gate (
@@ -82,6 +85,16 @@
     end
   end
 
+  // The policy flop's enable is a mux, not a clock gate, so that the flop can join a leaf of the
+  // routed base's clock tree.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      force_mru <= 1'b0;
+    end else if (write_policy) begin
+      force_mru <= access_data[0];
+    end
+  end
+
   // recency parity errors, counted beside each slice, summed at mid-strip and added saturating;
   // any write clears the count
   always_comb begin
@@ -153,13 +166,13 @@
     end
   end
 
-  // read back, with no flop behind the policy register in this revision
+  // read back
   always_comb begin
     case (access_addr)
       ADDR_STATUS: read_data = {DESIGN_VERSION, 7'd0, init_seen};
       ADDR_CORE_WAY_MASK: read_data = {8'd0, core_way_mask};
       ADDR_STASH_WAY_MASK: read_data = {8'd0, stash_way_mask};
-      ADDR_POLICY: read_data = '0;
+      ADDR_POLICY: read_data = {15'd0, force_mru};
       ADDR_DUEL_SELECTOR: read_data = {6'd0, selector};
       ADDR_PARITY_ERRORS: read_data = parity_errors;
       default: read_data = '0;
diff -ru a/rtl/top/duel_selector.sv b/rtl/top/duel_selector.sv
--- a/rtl/top/duel_selector.sv
+++ b/rtl/top/duel_selector.sv
@@ -8,6 +8,7 @@
   input  logic [SLICES-1:0]     slice_rst_n,
   input  logic [BANK_COUNT-1:0] mru_miss,
   input  logic [BANK_COUNT-1:0] alt_miss,
+  input  logic                  force_mru,
   output logic [PSEL_W-1:0]     selector,
   output logic [SLICES-1:0]     follower_rank5
 );
@@ -80,13 +81,13 @@
     end
   end
 
-  // follower policy, one register beside each slice
+  // follower policy, one register beside each slice, held at MRU by the policy register
   always_ff @(posedge clk) begin
     for (int s = 0; s < SLICES; s++) begin
       if (!slice_rst_n[s]) begin
         follower_rank5[s] <= PSEL_RESET[PSEL_W-1];
       end else begin
-        follower_rank5[s] <= selector[PSEL_W-1];
+        follower_rank5[s] <= selector[PSEL_W-1] & ~force_mru;
       end
     end
   end
diff -ru a/rtl/top/stash_cache.sv b/rtl/top/stash_cache.sv
--- a/rtl/top/stash_cache.sv
+++ b/rtl/top/stash_cache.sv
@@ -218,6 +218,7 @@
 
   logic [PSEL_W-1:0]         selector;
   logic [SLICES-1:0]         follower_rank5;
+  logic                      force_mru;
   logic [WAYS-1:0]           slice_core_way_mask [SLICES];
   logic [WAYS-1:0]           slice_stash_way_mask [SLICES];
   logic                      ring_start;
@@ -910,6 +911,7 @@
     .slice_rst_n(north_rst_n),
     .mru_miss(bank_duel_mru_miss),
     .alt_miss(bank_duel_alt_miss),
+    .force_mru(force_mru),
     .selector(selector),
     .follower_rank5(follower_rank5)
   );
@@ -964,7 +966,8 @@
     .selector(selector),
     .parity_error(bank_parity_error),
     .slice_core_way_mask(slice_core_way_mask),
-    .slice_stash_way_mask(slice_stash_way_mask)
+    .slice_stash_way_mask(slice_stash_way_mask),
+    .force_mru(force_mru)
   );
 
   // the top's own chains are stitched after placement
