diff --git a/tb/address_unit_tb.sv b/tb/address_unit_tb.sv
index 7d20632..76f8ca0 100644
--- a/tb/address_unit_tb.sv
+++ b/tb/address_unit_tb.sv
@@ -857,6 +857,197 @@ module address_unit_tb;
     lru_round("lru shuffled", order, 8, next_tc);
   endtask
 
+  // Windows of one to four tiles for the LRU checks
+  // Bit 0 of the shape takes the window across a tile column edge, bit 1 across a tile row edge.
+  localparam int ACROSS_COLUMNS = 1;
+  localparam int ACROSS_ROWS = 2;
+
+  typedef int slot_queue_t[$];
+
+  int lru_windows = 0;
+  int lru_multiple_misses = 0;
+  int lru_hits_and_misses = 0;
+  int lru_number_ties = 0;
+
+  function automatic string slot_list(slot_queue_t slots);
+    string text = "";
+    foreach (slots[n])
+      text = {text, n == 0 ? "" : " ", $sformatf("%0d", slots[n])};
+    return {"{", text, "}"};
+  endfunction
+
+  function automatic bit listed(slot_queue_t slots, int slot);
+    foreach (slots[n])
+      if (slots[n] == slot)
+        return 1;
+    return 0;
+  endfunction
+
+  // Every slot but the given ones, by number
+  function automatic slot_queue_t other_slots(int first, int second = -1);
+    slot_queue_t slots;
+    for (int slot = 0; slot < SLOTS; slot++)
+      if (slot != first && slot != second)
+        slots.push_back(slot);
+    return slots;
+  endfunction
+
+  // Send one window, drain it, and check the slots that its misses take
+  // Every slot that the window hits or allocates counts as last used by it. The misses must take the free
+  // slots whose last use is oldest, and of slots last used by the same window, the lower-numbered ones.
+  task automatic lru_window(string name, int tc, int tr, int shape, bit quiet = 0);
+    logic signed [21:0] lon;
+    logic signed [21:0] lat;
+    window_t            window;
+    int                 tile_tc[$];
+    int                 tile_tr[$];
+    slot_queue_t        hits;
+    int                 missed_tc[$];
+    int                 missed_tr[$];
+    slot_queue_t        free_slots;
+    slot_queue_t        expected;
+    slot_queue_t        taken;
+    int                 misses;
+    int                 index;
+    int                 fills_before;
+    bit                 seen;
+
+    aim(48 * tc + ((shape & ACROSS_COLUMNS) ? 47 : 10), 17, 16 * tr + ((shape & ACROSS_ROWS) ? 16 : 5), 9, lon,
+        lat);
+    window = place(lon, lat);
+
+    // Sort the distinct tiles into hits and misses
+    for (int k = 0; k < window.tiles; k++) begin
+      seen = 0;
+      foreach (tile_tc[n])
+        if (tile_tc[n] == window.tile_tc[k] && tile_tr[n] == window.tile_tr[k])
+          seen = 1;
+      if (seen)
+        continue;
+      tile_tc.push_back(window.tile_tc[k]);
+      tile_tr.push_back(window.tile_tr[k]);
+      if (slot_of(window.tile_tc[k], window.tile_tr[k]) >= 0) begin
+        hits.push_back(slot_of(window.tile_tc[k], window.tile_tr[k]));
+      end
+      else begin
+        missed_tc.push_back(window.tile_tc[k]);
+        missed_tr.push_back(window.tile_tr[k]);
+      end
+    end
+    misses = missed_tc.size();
+
+    // Order the free slots by last use, then by number
+    for (int slot = 0; slot < SLOTS; slot++)
+      if (held_state[slot] != FILLING && !pinned(slot) && !listed(hits, slot))
+        free_slots.push_back(slot);
+    free_slots.sort() with (held_last_use[item] * SLOTS + item);
+    for (int m = 0; m < misses && m < free_slots.size(); m++)
+      expected.push_back(free_slots[m]);
+    expected.sort();
+
+    // Count the cases covered
+    lru_windows++;
+    if (misses >= 2)
+      lru_multiple_misses++;
+    if (misses > 0 && hits.size() > 0)
+      lru_hits_and_misses++;
+    if (misses > 0 && misses < free_slots.size()
+        && held_last_use[free_slots[misses - 1]] == held_last_use[free_slots[misses]])
+      lru_number_ties++;
+
+    fills_before = fill_count;
+    index = sent_count;
+    send_window(lon, lat);
+    drain(name);
+
+    foreach (missed_tc[m])
+      taken.push_back(slot_of(missed_tc[m], missed_tr[m]));
+    taken.sort();
+    if (fill_count != fills_before + misses)
+      fail($sformatf("%s: window %0d with %0d misses started %0d fills", name, index, misses,
+                     fill_count - fills_before));
+    else if (taken != expected)
+      fail($sformatf("%s: window %0d hit %s and took %s, the least recently used free slots are %s", name,
+                     index, slot_list(hits), slot_list(taken), slot_list(expected)));
+    else if (misses > 0 && !quiet)
+      $display("%s: window %0d hit %s and took %s", name, index, slot_list(hits), slot_list(taken));
+  endtask
+
+  // Hit the tile of each slot in the given order, one window each
+  task automatic lru_hit_slots(string name, slot_queue_t order);
+    int tiles_tc[$];
+    int tiles_tr[$];
+    foreach (order[n]) begin
+      tiles_tc.push_back(held_tc[order[n]]);
+      tiles_tr.push_back(held_tr[order[n]]);
+    end
+    foreach (tiles_tc[n])
+      lru_window(name, tiles_tc[n], tiles_tr[n], 0);
+  endtask
+
+  // LRU choice after windows that use several slots
+  // Each case leaves two slots last used by one window as the oldest, in the order opposite to their
+  // numbers, and then misses into them.
+  task automatic case_lru_windows();
+    slot_queue_t order;
+    int          next_tc = 20;
+
+    // Two misses in one window take slots 9 and 4
+    order = {9, 4};
+    lru_hit_slots("lru two misses", {order, other_slots(9, 4)});
+    lru_window("lru two misses", next_tc, 64, ACROSS_ROWS);
+    next_tc++;
+    lru_hit_slots("lru two misses", other_slots(9, 4));
+    for (int m = 0; m < 3; m++) begin
+      lru_window("lru two misses", next_tc, 64, 0);
+      next_tc++;
+    end
+
+    // A hit on slot 20, used before slot 3, and a miss into slot 3 in one window
+    order = {20, 3};
+    lru_hit_slots("lru hit and miss", {order, other_slots(3, 20)});
+    if (slot_of(held_tc[20], held_tr[20] + 1) >= 0)
+      fail("lru hit and miss: the tile below slot 20's is cached, so the case is not reached");
+    lru_window("lru hit and miss", held_tc[20], held_tr[20], ACROSS_ROWS);
+    lru_hit_slots("lru hit and miss", other_slots(3, 20));
+    for (int m = 0; m < 3; m++) begin
+      lru_window("lru hit and miss", next_tc, 64, 0);
+      next_tc++;
+    end
+
+    // Two hits in one window on slot 25, used before slot 5
+    order = {5, 25};
+    lru_hit_slots("lru two hits", {order, other_slots(5, 25)});
+    lru_window("lru two hits", next_tc, 64, ACROSS_ROWS);
+    lru_hit_slots("lru two hits", {25, 5});
+    lru_hit_slots("lru two hits", other_slots(5, 25));
+    lru_window("lru two hits", next_tc, 64, ACROSS_ROWS);
+    next_tc++;
+    lru_hit_slots("lru two hits", other_slots(5, 25));
+    for (int m = 0; m < 3; m++) begin
+      lru_window("lru two hits", next_tc, 64, 0);
+      next_tc++;
+    end
+
+    // Four misses in one window, then two hits and two misses
+    lru_window("lru four tiles", next_tc, 64, ACROSS_COLUMNS | ACROSS_ROWS);
+    lru_window("lru four tiles", next_tc + 1, 64, ACROSS_COLUMNS | ACROSS_ROWS);
+    next_tc += 3;
+    for (int m = 0; m < 3; m++) begin
+      lru_window("lru four tiles", next_tc, 64, 0);
+      next_tc++;
+    end
+
+    // Random windows of one to four tiles over 45 tiles
+    for (int n = 0; n < 300; n++)
+      lru_window("lru random", 140 + $urandom_range(7), 70 + $urandom_range(3), $urandom_range(3), 1);
+
+    $display("lru windows: %0d windows, %0d with two or more misses, %0d with hits and misses, %0d ties by number",
+             lru_windows, lru_multiple_misses, lru_hits_and_misses, lru_number_ties);
+    if (lru_multiple_misses == 0 || lru_hits_and_misses == 0 || lru_number_ties == 0)
+      fail("lru windows: a case was not reached");
+  endtask
+
   // Random windows at the seam and the poles with random back-pressure
   task automatic random_windows(int count);
     logic signed [21:0] lon;
@@ -974,6 +1165,7 @@ module address_unit_tb;
       case_s2_single();
       case_s2_alternating();
       case_lru();
+      case_lru_windows();
     end
 
     $display("random: %0d windows after a new pass", random_count);
diff --git a/tb/bench.f b/tb/bench.f
index e755976..ff8f62f 100644
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -1,3 +1,5 @@
 tb/axi_read_fabric.sv
 tb/reference_bus_checker.sv
+tb/fill_slot_checker.sv
+tb/issue_pause_checker.sv
 tb/parnaiba_erc_tb.sv
diff --git a/tb/fill_slot_checker.sv b/tb/fill_slot_checker.sv
new file mode 100644
index 0000000..b7c064a
--- /dev/null
+++ b/tb/fill_slot_checker.sv
@@ -0,0 +1,157 @@
+// Fill slot checker
+
+`timescale 1ns/1ps
+
+module fill_slot_checker (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        arvalid,
+  input  logic        arready,
+  input  logic [4:0]  arid,
+  input  logic [39:0] araddr,
+  output int          error_count
+);
+
+  localparam int FILL_WORDS = 1 << 13;
+  localparam int MAX_PASSES = 256;
+  localparam int SLOTS = 32;
+  localparam logic [63:0] UNUSED_WORD = 64'hffff_ffff_ffff_ffff;
+
+  // Expected fills of the run
+  logic [63:0] words [FILL_WORDS];
+  int          pass_total = 0;
+  int          pass_fills [MAX_PASSES];
+  int          pass_first [MAX_PASSES];
+  logic [39:0] pass_stride [MAX_PASSES];
+  bit          loaded = 0;
+
+  // Progress through the run since the last core reset
+  int          fill_pass = 0;
+  int          fill_taken = 0;
+  int          fills_checked = 0;
+  bit          filling [SLOTS];
+  int          burst_row [SLOTS];
+  logic [39:0] burst_address [SLOTS];
+  int          burst_fill [SLOTS];
+  int          burst_pass [SLOTS];
+  longint      edge_count = 0;
+
+  initial begin
+    error_count = 0;
+    for (int s = 0; s < SLOTS; s++) begin
+      filling[s] = 0;
+      burst_row[s] = 0;
+    end
+  end
+
+  task automatic fail(string message);
+    error_count++;
+    if (error_count <= 20)
+      $display("ERROR fill slot cycle %0d: %s", edge_count, message);
+  endtask
+
+  // Read the fills file: pass count, then for each pass its fill count, SRC_STRIDE and fill words
+  task automatic load(string path);
+    int handle;
+    int index = 1;
+    for (int i = 0; i < FILL_WORDS; i++)
+      words[i] = UNUSED_WORD;
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("cannot open %s", path));
+      return;
+    end
+    $fclose(handle);
+    $readmemh(path, words);
+    pass_total = int'(words[0]);
+    if (words[0] == UNUSED_WORD || pass_total < 1 || pass_total > MAX_PASSES) begin
+      fail($sformatf("%s: bad pass count %h", path, words[0]));
+      return;
+    end
+    for (int p = 0; p < pass_total; p++) begin
+      if (index + 1 >= FILL_WORDS || words[index] == UNUSED_WORD || words[index + 1] == UNUSED_WORD) begin
+        fail($sformatf("%s: pass %0d is missing", path, p));
+        return;
+      end
+      pass_fills[p] = int'(words[index]);
+      pass_stride[p] = 40'(words[index + 1]) << 6;
+      pass_first[p] = index + 2;
+      index = pass_first[p] + pass_fills[p];
+      if (index > FILL_WORDS || (pass_fills[p] > 0 && words[index - 1] == UNUSED_WORD)) begin
+        fail($sformatf("%s: pass %0d ends early", path, p));
+        return;
+      end
+    end
+    if (index < FILL_WORDS && words[index] != UNUSED_WORD) begin
+      fail($sformatf("%s: words after the last pass", path));
+      return;
+    end
+    loaded = 1;
+  endtask
+
+  // Called at the last beat of a pass: every fill of the pass and of the passes before must have started
+  task automatic pass_done(int pass);
+    while (fill_pass < pass && fill_pass < pass_total && fill_taken == pass_fills[fill_pass]) begin
+      fill_pass++;
+      fill_taken = 0;
+    end
+    if (loaded && pass < pass_total && (fill_pass < pass || (fill_pass == pass && fill_taken < pass_fills[pass])))
+      fail($sformatf("pass %0d ended with %0d of the %0d fills of pass %0d started", pass, fill_taken,
+                     pass_fills[fill_pass], fill_pass));
+  endtask
+
+  // Check the first burst of each fill against the next expected fill, and the other rows against it
+  always @(posedge clk) begin
+    edge_count++;
+    if (!rst_n) begin
+      fill_pass = 0;
+      fill_taken = 0;
+      for (int s = 0; s < SLOTS; s++)
+        filling[s] = 0;
+    end
+    else if (arvalid && arready && loaded) begin
+      if (!filling[arid]) begin
+        logic [63:0] fill;
+        logic [4:0]  slot;
+        logic [39:0] address;
+        while (fill_pass < pass_total && fill_taken == pass_fills[fill_pass]) begin
+          fill_pass++;
+          fill_taken = 0;
+        end
+        if (fill_pass >= pass_total) begin
+          fail($sformatf("axi_arid %0d, axi_araddr %h: a fill after the last one of the run", arid, araddr));
+          burst_pass[arid] = -1;
+        end
+        else begin
+          fill = words[pass_first[fill_pass] + fill_taken];
+          slot = fill[60:56];
+          address = fill[39:0];
+          if (arid != slot)
+            fail($sformatf("fill %0d of pass %0d, tile (%0d, %0d): axi_arid %0d, the least recently used slot is %0d",
+                           fill_taken, fill_pass, fill[55:48], fill[47:40], arid, slot));
+          if (araddr != address)
+            fail($sformatf("fill %0d of pass %0d: axi_araddr %h, expected tile (%0d, %0d) at %h", fill_taken,
+                           fill_pass, araddr, fill[55:48], fill[47:40], address));
+          burst_address[arid] = address;
+          burst_fill[arid] = fill_taken;
+          burst_pass[arid] = fill_pass;
+          fill_taken++;
+          fills_checked++;
+        end
+        filling[arid] = 1;
+        burst_row[arid] = 1;
+      end
+      else begin
+        if (burst_pass[arid] >= 0)
+          burst_address[arid] += pass_stride[burst_pass[arid]];
+        if (burst_pass[arid] >= 0 && araddr != burst_address[arid])
+          fail($sformatf("fill %0d of pass %0d, row %0d: axi_araddr %h, expected %h", burst_fill[arid],
+                         burst_pass[arid], burst_row[arid], araddr, burst_address[arid]));
+        burst_row[arid]++;
+        if (burst_row[arid] == 16)
+          filling[arid] = 0;
+      end
+    end
+  end
+
+endmodule
diff --git a/tb/issue_pause_checker.sv b/tb/issue_pause_checker.sv
new file mode 100644
index 0000000..8442350
--- /dev/null
+++ b/tb/issue_pause_checker.sv
@@ -0,0 +1,76 @@
+// Read issue pause checker
+
+`timescale 1ns/1ps
+
+// Bind the checker into the fill engine
+// Only the project's own builds of the top-level bench take this file. It reaches inside the design, which a
+// bench that runs on flattened netlists cannot do.
+bind fill_engine issue_pause_checker u_issue_pause_checker (
+  .clk        (clk),
+  .rst        (rst),
+  .wr_valid   (wr_valid),
+  .wr_grant   (wr_grant),
+  .hold_issue (hold_issue)
+);
+
+module issue_pause_checker (
+  input logic       clk,
+  input logic       rst,
+  input logic [3:0] wr_valid,
+  input logic [3:0] wr_grant,
+  input logic       hold_issue
+);
+
+  int waited [4];
+  bit pause_due = 0;
+  int pause_lane = 0;
+  bit paused [4];
+
+  // Announce the checker, which scripts/run_bench.sh looks for in every top-level run
+  initial begin
+    $display("read issue pause check in %m");
+    for (int p = 0; p < 4; p++) begin
+      waited[p] = 0;
+      paused[p] = 0;
+    end
+  end
+
+  // A word that starts to wait at edge t must see the issue pause at edge t + 8 and at no edge before, and
+  // be written at edge t + 9
+  always @(posedge clk) begin
+    if (rst) begin
+      pause_due = 0;
+      for (int p = 0; p < 4; p++)
+        waited[p] = 0;
+    end
+    else begin
+      if (hold_issue !== pause_due) begin
+        if (pause_due)
+          parnaiba_erc_tb.fail($sformatf("pause of the read issue, lane %0d: no pause after a word waited 8 cycles",
+                                         pause_lane));
+        else
+          parnaiba_erc_tb.fail("pause of the read issue: a pause with no word waiting for 8 cycles");
+      end
+      pause_due = 0;
+      for (int p = 0; p < 4; p++) begin
+        if (wr_valid[p] && !wr_grant[p]) begin
+          if (waited[p] == 7) begin
+            pause_due = 1;
+            pause_lane = p;
+            if (!paused[p])
+              $display("first read issue pause for lane %0d at %0t", p, $realtime);
+            paused[p] = 1;
+          end
+          if (waited[p] == 9)
+            parnaiba_erc_tb.fail($sformatf("pause of the read issue, lane %0d: a word still waits after 9 cycles",
+                                           p));
+          waited[p]++;
+        end
+        else begin
+          waited[p] = 0;
+        end
+      end
+    end
+  end
+
+endmodule
diff --git a/tb/parnaiba_erc_tb.sv b/tb/parnaiba_erc_tb.sv
index 4e69cc4..9041492 100644
--- a/tb/parnaiba_erc_tb.sv
+++ b/tb/parnaiba_erc_tb.sv
@@ -119,6 +119,7 @@ module parnaiba_erc_tb;
   int frame_index;
   int fabric_errors;
   int reference_errors;
+  int fill_slot_errors;
 
   axi_read_fabric fabric (
     .clk         (clk),
@@ -147,6 +148,16 @@ module parnaiba_erc_tb;
     .error_count (reference_errors)
   );
 
+  fill_slot_checker fill_slots (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .arvalid     (axi_arvalid),
+    .arready     (axi_arready),
+    .arid        (axi_arid),
+    .araddr      (axi_araddr),
+    .error_count (fill_slot_errors)
+  );
+
   // Vectors and passes
   logic [63:0] vectors [VECTOR_WORDS];
   int          pass_total = 0;
@@ -220,7 +231,12 @@ module parnaiba_erc_tb;
   // Verdict last, after the simulator's own $finish line
   final begin
     int total;
-    total = error_count + fabric_errors + reference_errors;
+    total = error_count + fabric_errors + reference_errors + fill_slot_errors;
+    if (samples_accepted > 0 && fill_slots.fills_checked == 0) begin
+      $display("ERROR no fill was checked against the slot rule");
+      total++;
+    end
+    $display("fill slots: %0d fills checked, %0d errors", fill_slots.fills_checked, fill_slot_errors);
     $display("summary: test %s seed %0d, %0d beats, %0d samples, %0d AR, errors: bench %0d, fabric %0d, reference bus %0d",
              test_name, seed, beats_accepted, samples_accepted, ar_handshakes, error_count, fabric_errors,
              reference_errors);
@@ -357,6 +373,7 @@ module parnaiba_erc_tb;
             samples_accepted += pass_samples[expect_pass];
             last_beat_cycle = cycle;
             $display("pass %0d done at cycle %0d (%0t)", expect_pass, cycle, $realtime);
+            fill_slots.pass_done(expect_pass);
             expect_pass++;
             expect_beat = 0;
           end
@@ -606,9 +623,12 @@ module parnaiba_erc_tb;
   // Passes of the vector file
   task automatic load_vectors();
     string path = {"tests/cases/", test_name, ".hex"};
+    string fills_path = {"tests/cases/", test_name, "_fills.hex"};
     int handle;
     int index = 1;
     void'($value$plusargs("vectors=%s", path));
+    void'($value$plusargs("fills=%s", fills_path));
+    fill_slots.load(fills_path);
     for (int i = 0; i < VECTOR_WORDS; i++)
       vectors[i] = UNUSED_WORD;
     handle = $fopen(path, "r");
@@ -694,7 +714,7 @@ module parnaiba_erc_tb;
     for (int p = first; p <= last; p++) begin
       if (p > first)
         wait_not_pending();
-      program_pass(p, test_name != "workload");
+      program_pass(p, test_name != "workload" && test_name != "lru");
       start_pass(1);
       $display("pass %0d started (%0t)", p, $realtime);
     end
@@ -1306,6 +1326,7 @@ module parnaiba_erc_tb;
       "random": run_plain(READY_RANDOM);
       "seam": run_plain(READY_RANDOM);
       "chroma": run_plain(READY_RANDOM);
+      "lru": run_plain(READY_ALWAYS);
       "pole": begin
         watchdog_limit = 20000;
         run_plain(READY_STRETCHES);
