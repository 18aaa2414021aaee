--- a/tb/cre_tb_bench.sv
+++ b/tb/cre_tb_bench.sv
@@ -3989,10 +3989,591 @@
         end
     endtask
 
+    //==========================================================================
+    // FILL CLEAR ORDER
+    //==========================================================================
+
+    typedef struct {
+      int set;
+      int way;
+      longint at;           // edge at which its fill was taken
+      int free_cycles;      // free write cycles of its bank since then
+    } clear_t;
+
+    bit     clear_order = 1'b0;       // +clear_order runs the order cases in test_races
+    int     busy_bank = -1;           // bank that the stream writes in every cycle
+    int     busy_hits = 0;
+    clear_t clear_offered;
+
+    // Sets for the order cases come from the top, so the other cases keep the sets they had
+    function int order_set(int bank);
+      for (int s = 511; s > 0; s--)
+        if (!set_used[s] && s[3:0] != 4'd0 && s % 4 == bank) begin
+          mark_set_used(s);
+          sets_in_use.push_back(s);
+          return s;
+        end
+      fail("no fresh set left");
+      return 1;
+    endfunction
+
+    // Hits that change their row, 24 for every fresh set of the busy bank. The connections step
+    // through the estimate banks, so no estimate update is dropped.
+    function void busy_refill();
+      while (busy_bank >= 0 && stream.size() < 120) begin
+        int set;
+        set = order_set(busy_bank);
+        for (int round = 0; round < 3; round++)
+          for (int w = 0; w < 8; w++) begin
+            stream.push_back(lookup_word(set, 1'b1, w, 24'(busy_hits), 3, 9));
+            busy_hits++;
+          end
+      end
+    endfunction
+
+    function void busy_start(int bank);
+      busy_bank = bank;
+      busy_refill();
+    endfunction
+
+    function void busy_stop();
+      busy_bank = -1;
+      stream.delete();
+    endfunction
+
+    task busy_cycles(int count);
+      repeat (count) begin
+        busy_refill();
+        cycle();
+      end
+    endtask
+
+    function void order_fill_taken();
+      clear_offered.at = last_fill_edge;
+    endfunction
+
+    task offer_order_fill(int set, int way);
+      clear_offered = '{set: set, way: way, at: -1, free_cycles: 0};
+      offer_fill(fill_word(set, way, 1'b1, 3));
+    endtask
+
+    task wait_order_fill(int limit, output bit taken);
+      int waited;
+      waited = 0;
+      while (fill_queue.size() != 0 && waited < limit && !finished) begin
+        busy_cycles(1);
+        waited++;
+      end
+      taken = fill_queue.size() == 0;
+      if (taken)
+        order_fill_taken();
+    endtask
+
+    // Waiting clears from PINS_USED
+    task read_waiting(output int count, output longint start);
+      logic [31:0] used;
+      busy_refill();
+      start = edge_now;
+      read_value(REG_PINS_USED, used);
+      if (busy_bank >= 0 && stream.size() == 0)
+        fail($sformatf("the stream that keeps bank %0d busy ran out during a register read", busy_bank));
+      count = int'(used[15:8]);
+    endtask
+
+    // The model keeps every clear that no lookup merged. Once the count has read zero with no
+    // fill taken since the read began, all of them are gone.
+    function void retire_clears();
+      clear_edges.delete();
+      clear_sets.delete();
+    endfunction
+
+    // Let the bank go free and check that the table empties
+    task clear_order_drain(string what);
+      int count;
+      int waited;
+      longint start;
+      busy_stop();
+      waited = 0;
+      while (fill_queue.size() != 0 && waited < 200 && !finished) begin
+        cycle();
+        waited++;
+      end
+      cycles(REG_LAG + 20);
+      read_waiting(count, start);
+      if (fill_queue.size() != 0 || count != 0)
+        fail($sformatf("%s: %0d clears still wait and %0d fills are offered with every bank free", what, count,
+                       fill_queue.size()));
+      else if (last_fill_edge < start)
+        retire_clears();
+      set_fill_check(1'b1);
+    endtask
+
+    // Clears of bank 2 held by hits that write the bank in every cycle. Sixteen clears fill the
+    // table. Each round then gives the bank one free cycle, in which a lookup of bank 3 takes the
+    // write slot, and the offered fill takes the entry that the write frees. The written clear
+    // must be the oldest, so a hit to its set afterwards merges nothing and frees no entry for the
+    // next fill. After the first sixteen rounds every clear waits exactly 16 free cycles.
+    task clear_order_bank();
+      localparam int BANK = 2;
+      clear_t waiting [$];
+      clear_t last_first;
+      int reusable [$];
+      int gap_set;
+      int count;
+      int longest;
+      int written;
+      longint start;
+      bit taken;
+      bit passed_over;
+      set_phase("clear_order_bank");
+      set_fill_check(1'b0);
+      gap_set = order_set(3);
+      busy_start(BANK);
+      busy_cycles(12);
+
+      set_phase("sixteen clears of bank 2 fill the table, the seventeenth fill waits");
+      for (int k = 0; k < 16; k++) begin
+        offer_order_fill(order_set(BANK), k % 8);
+        wait_order_fill(8, taken);
+        if (!taken) begin
+          fail($sformatf("clear order: fill %0d of bank %0d not taken with the table not full", k, BANK));
+          clear_order_drain("clear order");
+          return;
+        end
+        waiting.push_back(clear_offered);
+      end
+      last_first = waiting[15];
+      offer_order_fill(order_set(BANK), 0);
+      busy_cycles(REG_LAG + 8);
+      read_waiting(count, start);
+      if (count != 16 || fill_queue.size() == 0) begin
+        fail($sformatf("clear order: %0d clears wait and %0d fills are offered, expected 16 and 1 while bank %0d is written in every cycle",
+                       count, fill_queue.size(), BANK));
+        clear_order_drain("clear order");
+        return;
+      end
+
+      set_phase("one free cycle of bank 2 in every round, the oldest clear goes");
+      longest = 0;
+      written = 0;
+      passed_over = 1'b0;
+      for (int round = 1; round <= 32 && !finished; round++) begin
+        clear_t oldest;
+        longint probe_edge;
+        if (fill_queue.size() == 0)
+          offer_order_fill(reusable.size() != 0 ? reusable.pop_front() : order_set(BANK), (round + 3) % 8);
+
+        // free cycle
+        stream.push_front(hit(gap_set, round % 8));
+        foreach (waiting[i])
+          waiting[i].free_cycles++;
+        wait_order_fill(24, taken);
+        if (!taken) begin
+          fail($sformatf("clear order: no clear of bank %0d written in the free cycle of round %0d (the fill of set %0d stays offered)",
+                         BANK, round, clear_offered.set));
+          break;
+        end
+        oldest = waiting.pop_front();
+        waiting.push_back(clear_offered);
+
+        // With the order already broken, only the bound is judged: the last of the first
+        // sixteen clears has had 16 free cycles at round 16.
+        if (passed_over && round < 16)
+          continue;
+        if (passed_over) begin
+          oldest = last_first;
+          oldest.free_cycles = round;
+        end
+
+        // the written clear must be gone
+        offer_order_fill(reusable.size() != 0 ? reusable.pop_front() : order_set(BANK), (round + 5) % 8);
+        probe_edge = edge_now;
+        stream.push_front(hit(oldest.set, oldest.way));
+        busy_cycles(16);
+        if (fill_queue.size() == 0) begin
+          if (passed_over) begin
+            fail($sformatf("clear order: the clear of set %0d way %0d, taken at edge %0d, still waited after %0d free cycles of bank %0d, beyond the bound of 16 (a hit to its set offered at edge %0d merged it)",
+                           oldest.set, oldest.way, oldest.at, oldest.free_cycles, BANK, probe_edge));
+            break;
+          end
+          fail($sformatf("clear order: the clear of set %0d way %0d, taken at edge %0d and the oldest of bank %0d, was passed over in free cycle %0d: a hit to its set offered at edge %0d still merged it and freed an entry",
+                         oldest.set, oldest.way, oldest.at, BANK, round, probe_edge));
+          passed_over = 1'b1;
+          order_fill_taken();
+          waiting.push_back(clear_offered);
+          continue;
+        end
+        if (passed_over)
+          break;
+        reusable.push_back(oldest.set);
+        written++;
+        if (oldest.free_cycles > longest)
+          longest = oldest.free_cycles;
+      end
+      if (!passed_over)
+        $display("clear order: %0d clears of bank %0d written oldest first, the longest after %0d free cycles of the bank",
+                 written, BANK, longest);
+      clear_order_drain("clear order of bank 2");
+    endtask
+
+    // A bank 3 clear against newer clears of banks 0 to 2. Hits keep bank 3 written in every
+    // cycle, so its clear waits, while fills of two other banks arrive in every cycle and are
+    // written as they come. A hit to the third bank then frees bank 3 for one cycle, in which the
+    // bank 3 clear is the oldest eligible and must be written although a newer clear of a
+    // lower-numbered bank is waiting. The last trial gives 16 such cycles.
+    task clear_order_banks();
+      int arrival_sets [3][2];
+      int count;
+      longint start;
+      bit taken;
+      bit missed;
+      set_phase("clear_order_banks");
+      set_fill_check(1'b0);
+      for (int b = 0; b < 3; b++)
+        for (int i = 0; i < 2; i++)
+          arrival_sets[b][i] = order_set(b);
+      busy_start(3);
+      busy_cycles(12);
+      missed = 1'b0;
+
+      for (int trial = 0; trial < 4 && !finished; trial++) begin
+        int gap_bank;
+        int gaps;
+        int others [2];
+        int waited;
+        clear_t old;
+        gap_bank = trial % 3;
+        gaps = trial == 3 ? 16 : 1;
+        others[0] = gap_bank == 0 ? 1 : 0;
+        others[1] = gap_bank == 2 ? 1 : 2;
+        set_phase($sformatf("a bank 3 clear against clears of banks %0d and %0d, %0d free cycles", others[0],
+                            others[1], gaps));
+
+        // the bank 3 clear waits alone
+        offer_order_fill(order_set(3), trial);
+        wait_order_fill(8, taken);
+        old = clear_offered;
+        busy_cycles(REG_LAG + 4);
+        read_waiting(count, start);
+        if (!taken || count != 1) begin
+          fail($sformatf("clear order: the bank 3 clear of set %0d should wait alone while its bank is written in every cycle (%0d fills offered, %0d clears wait)",
+                         old.set, fill_queue.size(), count));
+          missed = 1'b1;
+          break;
+        end
+
+        // newer clears of two other banks, one in every cycle, and the free cycles of bank 3
+        for (int i = 0; i < 4 * gaps + 24; i++) begin
+          int bank;
+          int k;
+          bank = others[i % 2];
+          k = i / 2;
+          offer_fill(fill_word(arrival_sets[bank][(k / 8) % 2], k % 8, 1'b1, random_range(0, 7)));
+        end
+        busy_cycles(8);
+        for (int g = 0; g < gaps; g++) begin
+          stream.push_front(hit(arrival_sets[gap_bank][0], g % 8));
+          busy_cycles(4);
+        end
+        waited = 0;
+        while (fill_queue.size() != 0 && waited < 200 && !finished) begin
+          busy_cycles(1);
+          waited++;
+        end
+        busy_cycles(REG_LAG + 8);
+        read_waiting(count, start);
+        if (fill_queue.size() != 0)
+          fail($sformatf("clear order: %0d fills of banks %0d and %0d not taken with their banks free",
+                         fill_queue.size(), others[0], others[1]));
+        if (count != 0) begin
+          string span;
+          if (gaps == 1)
+            span = "its first free cycle";
+          else
+            span = $sformatf("%0d free cycles of bank 3", gaps);
+          missed = 1'b1;
+          fail($sformatf("clear order: the bank 3 clear of set %0d way %0d, taken at edge %0d, was passed over: it still waited after %s while newer clears of banks %0d and %0d arrived in every cycle (PINS_USED shows %0d waiting)",
+                         old.set, old.way, old.at, span, others[0], others[1], count));
+          stream.push_front(hit(old.set, old.way));
+          busy_cycles(REG_LAG + 8);
+          read_waiting(count, start);
+          if (count != 0)
+            fail($sformatf("clear order: %0d clears still wait after the hit to set %0d", count, old.set));
+        end
+      end
+      clear_order_drain("clear order across banks");
+      if (!missed)
+        $display("clear order: bank 3 clears written in their first free cycle ahead of newer clears of banks 0 to 2");
+    endtask
+
+    // An old bank 3 clear held by hits that write its bank in every cycle, while clears of bank 0
+    // arrive and bank 0 is free in every cycle. The bound holds for each bank on its own, so every
+    // bank 0 clear must go within 16 free cycles of bank 0 while the older bank 3 clear waits.
+    // The first trial offers 24 bank 0 fills two cycles apart. The bound then leaves at most ten
+    // clears in the table, so every fill must be taken. The second trial offers one bank 0 fill at
+    // a time and reads PINS_USED once its bound has passed.
+    task clear_order_free_bank();
+      localparam int FILLS = 24;
+      localparam int SLACK = 4;             // cycles beyond the bound and the register lag
+      int fill_sets [3];
+      int count;
+      int written;
+      longint start;
+      bit taken;
+      bit missed;
+      set_phase("clear_order_free_bank");
+      foreach (fill_sets[i])
+        fill_sets[i] = order_set(0);
+      written = 0;
+      missed = 1'b0;
+
+      for (int trial = 0; trial < 2 && !finished; trial++) begin
+        clear_t old;
+        clear_t arrived [$];
+        set_fill_check(1'b0);
+        busy_start(3);
+        busy_cycles(12);
+
+        // the bank 3 clear waits alone
+        set_phase(trial == 0 ? "bank 0 fills two cycles apart behind a bank 3 clear held by its busy bank"
+                             : "single bank 0 fills behind a bank 3 clear held by its busy bank");
+        offer_order_fill(order_set(3), 2 + trial);
+        wait_order_fill(8, taken);
+        old = clear_offered;
+        busy_cycles(REG_LAG + 4);
+        read_waiting(count, start);
+        if (!taken || count != 1) begin
+          fail($sformatf("clear order: the bank 3 clear of set %0d should wait alone while its bank is written in every cycle (%0d fills offered, %0d clears wait)",
+                         old.set, fill_queue.size(), count));
+          missed = 1'b1;
+          clear_order_drain("clear order behind a busy bank");
+          continue;
+        end
+
+        // burst, judged by fill_ready
+        if (trial == 0) begin
+          for (int f = 0; f < FILLS && !finished; f++) begin
+            offer_order_fill(fill_sets[f / 8], f % 8);
+            wait_order_fill(8, taken);
+            if (!taken) begin
+              clear_t late;
+              string which;
+              if (f < 15) begin
+                fail($sformatf("clear order: bank 0 fill %0d not taken with at most %0d clears in the table",
+                               f, f + 1));
+                missed = 1'b1;
+                break;
+              end
+              // A full table holds at least 15 of the bank 0 clears, so one of the oldest f - 14 waits
+              late = arrived[f - 15];
+              if (f == 15)
+                which = $sformatf("the bank 0 clear of set %0d way %0d, taken at edge %0d,", late.set, late.way,
+                                  late.at);
+              else
+                which = $sformatf("the bank 0 clear of set %0d way %0d taken at edge %0d, or an older bank 0 clear,",
+                                  late.set, late.way, late.at);
+              fail($sformatf("clear order: %s still waited at edge %0d after %0d free cycles of bank 0, beyond the bound of 16 (fill_ready stayed low for 8 cycles with %0d bank 0 clears taken behind the older bank 3 clear of set %0d way %0d)",
+                             which, edge_now, edge_now - late.at - 1, f, old.set, old.way));
+              missed = 1'b1;
+              break;
+            end
+            arrived.push_back(clear_offered);
+            busy_cycles(1);
+          end
+          if (!missed && arrived.size() == FILLS) begin
+            clear_t last;
+            last = arrived[FILLS - 1];
+            while (edge_now < last.at + 17 + REG_LAG + SLACK && !finished)
+              busy_cycles(1);
+            read_waiting(count, start);
+            if (count != 1) begin
+              fail($sformatf("clear order: %0d clears still waited at edge %0d, %0d free cycles of bank 0 after the last of %0d bank 0 clears (set %0d way %0d, taken at edge %0d), with one bank 3 clear held by its busy bank",
+                             count, start - REG_LAG, start - REG_LAG - last.at - 1, FILLS, last.set, last.way,
+                             last.at));
+              missed = 1'b1;
+            end else
+              written += FILLS;
+          end
+        end
+
+        // single fills, judged by PINS_USED
+        if (trial == 1)
+          for (int round = 0; round < 4 && !finished; round++) begin
+            clear_t late;
+            offer_order_fill(fill_sets[round % 3], (round + 5) % 8);
+            wait_order_fill(8, taken);
+            late = clear_offered;
+            if (!taken) begin
+              fail($sformatf("clear order: bank 0 fill of set %0d not taken with one bank 3 clear in the table",
+                             late.set));
+              missed = 1'b1;
+              break;
+            end
+            while (edge_now < late.at + 17 + REG_LAG + SLACK + round && !finished)
+              busy_cycles(1);
+            read_waiting(count, start);
+            if (count != 1) begin
+              fail($sformatf("clear order: the bank 0 clear of set %0d way %0d, taken at edge %0d, still waited after %0d free cycles of bank 0, beyond the bound of 16, while the older bank 3 clear of set %0d way %0d waited for its busy bank (PINS_USED shows %0d waiting)",
+                             late.set, late.way, late.at, start - REG_LAG - late.at - 1, old.set, old.way, count));
+              missed = 1'b1;
+              break;
+            end
+            written++;
+          end
+        clear_order_drain("clear order behind a busy bank");
+      end
+      if (!missed)
+        $display("clear order: %0d bank 0 clears written within 16 free cycles of bank 0 while an older bank 3 clear waited",
+                 written);
+    endtask
+
+    // A clear written in the free cycle just before a lookup of its set reaches S4 is not merged
+    // by that lookup. A hit that then changes no field leaves its own write cycle free, and a
+    // second waiting clear of the bank must go in it. Bank 1 is written in every cycle but one
+    // gap, which writes the clear of set X (sets[0]). The hit of X two edges after the gap changes
+    // nothing, so its cycle writes the clear of set Y (sets[1]).
+    task clear_order_unchanged_hit();
+      localparam int BANK = 1;
+      localparam int GAP = 16;              // edges after the origin
+      localparam int HIT = GAP + 2;
+      localparam int FILL = GAP + 4;        // the fill of X, that of Y one edge later
+      localparam int HIT_WAY = 3;
+      localparam logic [31:0] CTRL_FIXED = 32'h0000_0008;   // predictor and sampler off, insertion value 2
+      logic [31:0] saved_ctrl;
+      logic [15:0] victim;
+      int sets [2];
+      int ways [2];
+      longint fill_edges [2];
+      int gap_set;
+      int count;
+      int probed;
+      int waiting [$];
+      longint origin;
+      longint start;
+      longint read_edge;
+      bit timed;
+      set_phase("clear_order_unchanged_hit");
+      saved_ctrl = ctrl_reg;
+      set_ctrl(CTRL_FIXED);
+      cycles(CTRL_LAG);
+      set_fill_check(1'b0);
+      sets[0] = order_set(BANK);
+      sets[1] = order_set(BANK);
+      gap_set = order_set(3);
+
+      // way 3 of X ends with rrpv 0, reuse 1 and hits 3
+      set_phase("three hits of set X way 3, then a miss of X and of Y");
+      repeat (3)
+        send_lookup(hit(sets[0], HIT_WAY));
+      send_lookup(miss(sets[0]));
+      send_lookup(miss(sets[1]));
+      wait_victims();
+      cycles(8);
+      for (int i = 0; i < 2; i++) begin
+        victim = victim_log[victim_log.size() - 2 + i].data;
+        ways[i] = int'(victim[11:9]);
+        if (int'(victim[8:0]) != sets[i] || victim[12] || (i == 0 && ways[i] == HIT_WAY)) begin
+          fail($sformatf("clear order: the miss of set %0d gave victim %04h, expected a way other than %0d of its set",
+                         sets[i], victim, HIT_WAY));
+          clear_order_drain("clear order of an unchanged hit");
+          set_ctrl(saved_ctrl);
+          cycles(CTRL_LAG);
+          return;
+        end
+      end
+
+      // Edge origin + t takes what is pushed at the tick of edge origin + t - 1
+      set_phase("bank 1 written in every cycle but one, an unchanged hit of X and fills of X and Y after the gap");
+      busy_start(BANK);
+      busy_cycles(12);
+      origin = edge_now;
+      timed = lookup_queue.size() == 0;
+      for (int t = 1; t <= FILL + 1 && !finished; t++) begin
+        if (t == GAP)
+          stream.push_front(hit(gap_set, 0));
+        if (t == HIT)
+          stream.push_front(hit(sets[0], HIT_WAY));
+        if (t == FILL) begin
+          offer_fill(fill_word(sets[0], ways[0], 1'b1, 2));
+          offer_fill(fill_word(sets[1], ways[1], 1'b1, 2));
+        end
+        busy_cycles(1);
+        if (edge_now != origin + t || lookup_queue.size() != 0 || last_lookup_edge != edge_now)
+          timed = 1'b0;
+        if (t >= FILL) begin
+          if (fill_queue.size() != FILL + 1 - t || last_fill_edge != edge_now)
+            timed = 1'b0;
+          fill_edges[t - FILL] = last_fill_edge;
+        end
+      end
+      if (!timed) begin
+        fail($sformatf("clear order: the unchanged-hit case lost its timing after edge %0d (a lookup in every cycle and fills taken at edges %0d and %0d were planned)",
+                       origin, origin + FILL, origin + FILL + 1));
+        clear_order_drain("clear order of an unchanged hit");
+        set_ctrl(saved_ctrl);
+        cycles(CTRL_LAG);
+        return;
+      end
+
+      // The gap frees the cycle from origin + GAP + 5 for the clear of X, and the hit's cycle from
+      // origin + HIT + 5 is free for the clear of Y.
+      set_phase("both clears written while bank 1 stays busy");
+      while (edge_now < origin + HIT + 6 + REG_LAG && !finished)
+        busy_cycles(1);
+      read_waiting(count, start);
+      read_edge = start;
+      if (count == 0) begin
+        busy_cycles(24);
+        read_waiting(count, start);
+        read_edge = start;
+      end
+      if (count == 0) begin
+        $display("clear order: the hit of set %0d way %0d at edge %0d changed nothing and left its write cycle free for the clear of set %0d way %0d",
+                 sets[0], HIT_WAY, origin + HIT, sets[1], ways[1]);
+        clear_order_drain("clear order of an unchanged hit");
+        set_ctrl(saved_ctrl);
+        cycles(CTRL_LAG);
+        return;
+      end
+
+      // A lookup of a set merges its waiting clear, so the count shows which clear waited
+      probed = count;
+      for (int i = 1; i >= 0 && probed > 0; i--) begin
+        int after;
+        stream.push_front(hit(sets[i], i == 0 ? HIT_WAY : (ways[i] + 1) % 8));
+        busy_cycles(REG_LAG + 8);
+        read_waiting(after, start);
+        if (after < probed)
+          waiting.push_back(i);
+        probed = after;
+      end
+      if (waiting.size() == 0)
+        fail($sformatf("clear order: the hit of set %0d way %0d at edge %0d changed nothing, yet %0d clears of bank %0d still waited at the read from edge %0d, and neither the clear of set %0d way %0d nor that of set %0d way %0d was merged by a later hit of its set",
+                       sets[0], HIT_WAY, origin + HIT, count, BANK, read_edge, sets[0], ways[0], sets[1], ways[1]));
+      foreach (waiting[i])
+        if (waiting[i] == 1)
+          fail($sformatf("clear order: the hit of set %0d way %0d at edge %0d changed nothing, the clear of its set (taken at edge %0d) having been written in the free cycle of the gap at edge %0d, yet the hit kept its write cycle: the clear of set %0d way %0d, taken at edge %0d, still waited at the read from edge %0d while bank %0d stayed busy (PINS_USED shows %0d waiting)",
+                         sets[0], HIT_WAY, origin + HIT, fill_edges[0], origin + GAP, sets[1], ways[1],
+                         fill_edges[1], read_edge, BANK, count));
+        else
+          fail($sformatf("clear order: the clear of set %0d way %0d, taken at edge %0d, was neither written in the free cycle of the gap at edge %0d nor merged by the hit of set %0d way %0d at edge %0d, and still waited at the read from edge %0d (PINS_USED shows %0d waiting)",
+                         sets[0], ways[0], fill_edges[0], origin + GAP, sets[0], HIT_WAY, origin + HIT,
+                         read_edge, count));
+      clear_order_drain("clear order of an unchanged hit");
+      set_ctrl(saved_ctrl);
+      cycles(CTRL_LAG);
+    endtask
+
     task test_races();
       set_phase("test_races");
       bring_up();
       race_abandoned_fill();
+      if (clear_order) begin
+        clear_order_bank();
+        clear_order_banks();
+        clear_order_free_bank();
+        clear_order_unchanged_hit();
+      end
       race_protection();
       race_bursts();
       race_busy_bank();
@@ -5032,6 +5613,7 @@
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
       verbose = $test$plusargs("verbose");
+      clear_order = $test$plusargs("clear_order");
       void'($value$plusargs("trace_set=%d", trace_set));
       void'($urandom(seed));
       time_lag = int'($ceil(3.0 * TB_PERIOD / period_ns)) + 12;
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=time",
       "+test=timers",
       "+test=axi",
-      "+test=races +seed=2",
+      "+test=races +seed=2 +clear_order",
       "+test=resets +seed=3",
       "+test=timers +seed=4"
     ]
