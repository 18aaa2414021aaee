--- a/rtl/pin_table.sv
+++ b/rtl/pin_table.sv
@@ -263,21 +263,29 @@
   logic [CLEARS-1:0] s4_clear_entries;
 
   // WRITE CANDIDATES
-  // The lowest waiting clear of each bank is chosen a cycle ahead from the
-  // next table state and registered, so the busy flags of the selectors
-  // only choose among four registers on the way to the write port.
+  // The oldest waiting clear of each bank is chosen a cycle ahead from the
+  // next table state and registered with the age order of the four, so the
+  // busy flags of the selectors only choose among registers on the way to
+  // the write port. The free cycle takes the oldest candidate of a free bank.
 
   logic [3:0] candidate_valid;
   logic [3:0] candidate_index [4];
   logic [8:0] candidate_set [4];
   logic [2:0] candidate_way [4];
   logic [3:0] candidate_value [4];
+  logic [3:0] candidate_older [4];   // [a][b], a < b: bank a's candidate is older
+  logic [3:0] bank_free;
 
   always_comb begin
+    bank_free = candidate_valid & ~bank_write_busy;
     for (int bank = 0; bank < 4; bank++) begin
-      bank_pick[bank] = candidate_valid[bank] & ~bank_write_busy[bank];
-      for (int lower = 0; lower < bank; lower++) begin
-        bank_pick[bank] = bank_pick[bank] & ~(candidate_valid[lower] & ~bank_write_busy[lower]);
+      bank_pick[bank] = bank_free[bank];
+      for (int other = 0; other < 4; other++) begin
+        if (other < bank) begin
+          bank_pick[bank] = bank_pick[bank] & ~(bank_free[other] & candidate_older[other][bank]);
+        end else if (other > bank) begin
+          bank_pick[bank] = bank_pick[bank] & ~(bank_free[other] & ~candidate_older[bank][other]);
+        end
       end
     end
 
@@ -320,6 +328,10 @@
   logic [2:0]        entry_way_next [CLEARS];
   logic [3:0]        entry_value_next [CLEARS];
   logic [CLEARS-1:0] bank_first [4];
+  logic [CLEARS-1:0] clear_older [CLEARS];    // [i][j], i < j: entry i entered first
+  logic [CLEARS-1:0] older_next [CLEARS];     // [j][i]: entry j entered before entry i
+  logic [CLEARS-1:0] older_in_bank [4];       // [bank][i]: a held entry of the bank is older
+  logic [3:0]        candidate_older_next [4];
   logic [3:0]        candidate_valid_next;
   logic [3:0]        candidate_index_next [4];
   logic [8:0]        candidate_set_next [4];
@@ -333,13 +345,39 @@
       entry_value_next[i] = clear_insert[i] ? fill_value : clear_entry_value[i];
     end
 
+    // an entry that goes in now is younger than every other
+    for (int i = 0; i < CLEARS; i++) begin
+      for (int j = 0; j < CLEARS; j++) begin
+        if (j < i) begin
+          older_next[j][i] = clear_insert[i] | (~clear_insert[j] & clear_older[j][i]);
+        end else if (j > i) begin
+          older_next[j][i] = ~clear_insert[j] & (clear_insert[i] | ~clear_older[i][j]);
+        end else begin
+          older_next[j][i] = 1'b0;
+        end
+      end
+    end
+
     for (int bank = 0; bank < 4; bank++) begin
       for (int i = 0; i < CLEARS; i++) begin
-        bank_first[bank][i] = clear_held_next[i] & (entry_set_next[i][1:0] == 2'(bank));
-        for (int lower = 0; lower < i; lower++) begin
-          bank_first[bank][i] = bank_first[bank][i] & ~(clear_held_next[lower] & (entry_set_next[lower][1:0] == 2'(bank)));
+        older_in_bank[bank][i] = 1'b0;
+        for (int j = 0; j < CLEARS; j++) begin
+          if (j != i) begin
+            older_in_bank[bank][i] = older_in_bank[bank][i]
+              | (clear_held_next[j] & (entry_set_next[j][1:0] == 2'(bank)) & older_next[j][i]);
+          end
         end
+        bank_first[bank][i] = clear_held_next[i] & (entry_set_next[i][1:0] == 2'(bank)) & ~older_in_bank[bank][i];
       end
+    end
+
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int other = 0; other < 4; other++) begin
+        candidate_older_next[bank][other] = |(bank_first[bank] & ~older_in_bank[other]);
+      end
+    end
+
+    for (int bank = 0; bank < 4; bank++) begin
       candidate_valid_next[bank] = |bank_first[bank];
       candidate_index_next[bank] = '0;
       candidate_set_next[bank] = '0;
@@ -364,6 +402,24 @@
     end
   end
 
+  // Order bits and age bits are read only where both sides are held, and a
+  // clear sets its age bits as it enters, so neither needs a reset.
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int other = bank + 1; other < 4; other++) begin
+        candidate_older[bank][other] <= candidate_older_next[bank][other];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < CLEARS; i++) begin
+      for (int j = i + 1; j < CLEARS; j++) begin
+        clear_older[i][j] <= older_next[i][j];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int bank = 0; bank < 4; bank++) begin
       candidate_index[bank] <= candidate_index_next[bank];
--- a/rtl/victim_select.sv
+++ b/rtl/victim_select.sv
@@ -277,7 +277,9 @@
       end
     end
 
-    row_changed = (|apply_clear) | (s4_hit ? hit_changed : ~none);
+    // A clear written during S3 is in memory already, so only the merged
+    // clears count as a change; the row before them is compared.
+    row_changed = (|s4_clear_mask) | (s4_hit ? hit_changed : ~none);
   end
 
   // DECISION OUT
