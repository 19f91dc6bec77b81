--- a/tb/axi_read_fabric.sv
+++ b/tb/axi_read_fabric.sv
@@ -27,12 +27,18 @@
   output int           error_count
 );
 
+  localparam int unsigned ERRORS_RULE = 0;
+  localparam int unsigned ERRORS_MIXED = 1;
+  localparam int unsigned ERRORS_SLVERR = 2;
+  localparam int unsigned ERRORS_DECERR = 3;
+
   typedef struct packed {
     logic [4:0]  id;
     logic [39:0] addr;
     logic [31:0] ready_cycle;
     logic        errors;
     logic        beat;
+    logic        first_fill;
   } burst_t;
 
   // Settings
@@ -45,6 +51,18 @@
   int unsigned outstanding_limit = 48;
   logic [63:0] random_state = 64'h9e3779b97f4a7c15;
 
+  // Error responses and held error beats
+  // Every beat of the first fill after a reset answers first_fill_response when it is not 0. With hold_errors
+  // set, a beat that the address rule makes an error is kept back until the bench releases it, with
+  // release_response as its response. With quiet set, no other beat is shown.
+  int unsigned error_mode = ERRORS_RULE;
+  logic [1:0]  first_fill_response = 2'd0;
+  bit          hold_errors = 0;
+  bit          quiet = 0;
+  int          release_count = 0;
+  logic [1:0]  release_response = 2'd3;
+  logic [63:0] mix_state = 64'hbf58476d1ce4e5b9;
+
   // Frames of the passes
   logic [39:0] frame_base [MAX_FRAMES];
   logic [15:0] frame_stride [MAX_FRAMES];
@@ -57,6 +75,8 @@
   burst_t      bursts[$];
   logic [31:0] edge_cycle = 0;
   int          reset_edges = 0;
+  int          first_fill_id = -1;
+  bit          first_fill_open = 0;
   logic        ar_waiting = 0;
   logic [4:0]  ar_waiting_id = 0;
   logic [39:0] ar_waiting_addr = 0;
@@ -69,6 +89,7 @@
   int unsigned bursts_accepted = 0;
   int unsigned beats_delivered = 0;
   int unsigned error_beats = 0;
+  int unsigned decode_beats = 0;
 
   // Port drive, changed half a cycle after the sampling edge
   logic         arready_drive = 0;
@@ -144,6 +165,47 @@
     return 2'd0;
   endfunction
 
+  // Response of a beat under the error mode, taken when the beat is first shown
+  function automatic logic [1:0] shown_response(burst_t entry);
+    logic [1:0] response = entry.errors ? beat_response(entry.addr, entry.beat) : 2'd0;
+    logic [63:0] value;
+    if (first_fill_response != 0 && entry.first_fill)
+      return first_fill_response;
+    if (response == 0 || error_mode == ERRORS_RULE)
+      return response;
+    if (error_mode == ERRORS_MIXED) begin
+      mix_state ^= mix_state << 13;
+      mix_state ^= mix_state >> 7;
+      mix_state ^= mix_state << 17;
+      value = mix_state;
+      return value[40] ? 2'd3 : 2'd2;
+    end
+    return 2'(error_mode);
+  endfunction
+
+  function automatic bit beat_held(burst_t entry);
+    return hold_errors && entry.errors && beat_response(entry.addr, entry.beat) != 0;
+  endfunction
+
+  // Find the error beats that wait for a release and could be shown now, one per ID
+  function automatic void find_held(ref int found[$]);
+    logic [31:0] seen = 0;
+    found.delete();
+    for (int i = 0; i < bursts.size(); i++) begin
+      if (!seen[bursts[i].id]) begin
+        seen[bursts[i].id] = 1;
+        if (beat_held(bursts[i]) && (bursts[i].beat || bursts[i].ready_cycle <= edge_cycle + 1))
+          found.push_back(i);
+      end
+    end
+  endfunction
+
+  function automatic int held_beats();
+    int found[$];
+    find_held(found);
+    return found.size();
+  endfunction
+
   task automatic fail(string message);
     error_count++;
     if (error_count <= 20)
@@ -156,6 +218,7 @@
     if (random_state == 0)
       random_state = 64'h1;
     void'(next_random());
+    mix_state = random_state ^ 64'hbf58476d1ce4e5b9;
     if (workload) begin
       outstanding_limit = 32;
     end
@@ -236,19 +299,28 @@
     logic [1:0] response;
     logic [39:0] address;
     present_valid = 0;
-    if (workload_timing) begin
-      if (bursts.size() > 0 && (bursts[0].beat || bursts[0].ready_cycle <= edge_cycle + 1))
-        candidates.push_back(0);
+
+    // Show a released error beat first
+    if (release_count > 0) begin
+      find_held(candidates);
+      if (candidates.size() > 0) begin
+        candidates = candidates[0:0];
+        release_count--;
+      end
     end
-    else begin
-      if (present_gap > 0) begin
+    if (candidates.size() == 0 && !quiet) begin
+      if (workload_timing) begin
+        if (bursts.size() > 0 && (bursts[0].beat || bursts[0].ready_cycle <= edge_cycle + 1) && !beat_held(bursts[0]))
+          candidates.push_back(0);
+      end
+      else if (present_gap > 0) begin
         present_gap--;
       end
       else begin
         for (int i = 0; i < bursts.size(); i++) begin
           if (!seen[bursts[i].id]) begin
             seen[bursts[i].id] = 1;
-            if (bursts[i].beat || bursts[i].ready_cycle <= edge_cycle + 1)
+            if ((bursts[i].beat || bursts[i].ready_cycle <= edge_cycle + 1) && !beat_held(bursts[i]))
               candidates.push_back(i);
           end
         end
@@ -274,7 +346,7 @@
     present_valid = 1;
     present_id = entry.id;
     address = entry.addr + (entry.beat ? 40'd32 : 40'd0);
-    response = entry.errors ? beat_response(entry.addr, entry.beat) : 2'd0;
+    response = beat_held(entry) ? release_response : shown_response(entry);
     rvalid_next = 1;
     rid_next = entry.id;
     rresp_next = response;
@@ -291,6 +363,8 @@
       ar_waiting = 0;
       present_valid = 0;
       present_gap = 0;
+      first_fill_id = -1;
+      first_fill_open = 0;
       for (int i = 0; i < 32; i++)
         fill_active[i] = 0;
       arready_next = 0;
@@ -312,6 +386,15 @@
         entry.addr = araddr;
         entry.errors = errors;
         entry.beat = 0;
+
+        // Mark the bursts of the first fill after a reset
+        if (first_fill_id < 0) begin
+          first_fill_id = arid;
+          first_fill_open = 1;
+        end
+        entry.first_fill = first_fill_open && arid == first_fill_id;
+        if (entry.first_fill && !fill_active[arid])
+          first_fill_open = 0;
         if (workload_timing)
           entry.ready_cycle = edge_cycle + 96;
         else if (random_below(100) < long_latency_percent)
@@ -338,6 +421,8 @@
         beats_delivered++;
         if (rresp[1])
           error_beats++;
+        if (rresp == 2'd3)
+          decode_beats++;
         if (index < 0) begin
           fail("beat without a burst");
         end
--- a/tb/parnaiba_erc_tb.sv
+++ b/tb/parnaiba_erc_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] SIZE_ADDRESS = 12'h01c;
   localparam logic [11:0] FACE_ADDRESS = 12'h020;
   localparam logic [11:0] REGION_ADDRESS = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4552_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4552_4302;
 
   localparam int COMPLETE = 0;
   localparam int ABANDONED = 1;
@@ -180,10 +180,14 @@
   longint      accept_cycle[$];
   longint      end_cycle[$];
   longint      error_beat_cycle[$];
+  longint      decode_beat_cycle[$];
+  longint      slverr_beat_cycle[$];
   longint      done_clear_start = -1;
   longint      done_clear_end = -1;
   longint      error_clear_start = -1;
   longint      error_clear_end = -1;
+  longint      decode_clear_start = -1;
+  longint      decode_clear_end = -1;
   bit          start_in_flight = 0;
   bit          output_waiting = 0;
   logic [63:0] output_waiting_data = 0;
@@ -340,6 +344,10 @@
         progress = 1;
         if (axi_rresp[1])
           error_beat_cycle.push_back(cycle);
+        if (axi_rresp == 2'd3)
+          decode_beat_cycle.push_back(cycle);
+        if (axi_rresp == 2'd2)
+          slverr_beat_cycle.push_back(cycle);
       end
 
       // Hold until taken
@@ -410,10 +418,14 @@
     accept_cycle.delete();
     end_cycle.delete();
     error_beat_cycle.delete();
+    decode_beat_cycle.delete();
+    slverr_beat_cycle.delete();
     done_clear_start = -1;
     done_clear_end = -1;
     error_clear_start = -1;
     error_clear_end = -1;
+    decode_clear_start = -1;
+    decode_clear_end = -1;
     output_waiting = 0;
   endtask
 
@@ -520,6 +532,10 @@
         error_clear_start = c0;
         error_clear_end = c1;
       end
+      if (data[4]) begin
+        decode_clear_start = c0;
+        decode_clear_end = c1;
+      end
     end
   endtask
 
@@ -600,8 +616,8 @@
     int ended_before = count_until(end_cycle, c0 - 2);
     int ended_by = count_until(end_cycle, c1);
     int count = int'(value[31:16]);
-    if (value[15:4] != 0)
-      fail($sformatf("STATUS %h: bits 15:4 not 0", value));
+    if (value[15:5] != 0)
+      fail($sformatf("STATUS %h: bits 15:5 not 0", value));
     if (accepted_before > ended_by && !value[0])
       fail($sformatf("STATUS %h: BUSY 0 while pass %0d runs", value, ended_by));
     if (accepted_by <= ended_before && value[0])
@@ -614,6 +630,23 @@
       fail($sformatf("STATUS %h: PASS_COUNT %0d, expected %0d to %0d", value, count, ended_before, ended_by));
     check_sticky("DONE", value[2], end_cycle, done_clear_start, done_clear_end, c0, c1);
     check_sticky("AXI_ERROR", value[3], error_beat_cycle, error_clear_start, error_clear_end, c0, c1);
+    check_decode_error(value[4], c0, c1);
+  endtask
+
+  // DECODE_ERROR against the DECERR beats, naming a SLVERR beat that could have set it
+  task automatic check_decode_error(bit value, longint c0, longint c1);
+    longint set_before = latest_until(decode_beat_cycle, c0 - 2);
+    longint set_by = latest_until(decode_beat_cycle, c1);
+    longint slverr_by = latest_until(slverr_beat_cycle, c1);
+    bit must_set = set_before >= 0 && (decode_clear_end < 0 || decode_clear_end + 4 < set_before);
+    bit must_clear = set_by < 0 || (decode_clear_start >= 0 && set_by + 4 < decode_clear_start);
+    if (must_set && !value)
+      fail($sformatf("STATUS.DECODE_ERROR not set by a DECERR beat at cycle %0d (read from %0d)", set_before, c0));
+    if (must_clear && value && slverr_by >= 0 && slverr_by >= decode_clear_start)
+      fail($sformatf({"STATUS.DECODE_ERROR set by a SLVERR beat at cycle %0d, no DECERR beat since reset or clear ",
+                      "(read from %0d)"}, slverr_by, c0));
+    else if (must_clear && value)
+      fail($sformatf("STATUS.DECODE_ERROR is 1 with no DECERR beat since reset or clear (read from %0d)", c0));
   endtask
 
   task automatic read_status(output logic [31:0] value);
@@ -622,8 +655,9 @@
 
   // Passes of the vector file
   task automatic load_vectors();
-    string path = {"tests/cases/", test_name, ".hex"};
-    string fills_path = {"tests/cases/", test_name, "_fills.hex"};
+    string case_name = test_name.substr(0, 11) == "decode_error" ? "axi_error" : test_name;
+    string path = {"tests/cases/", case_name, ".hex"};
+    string fills_path = {"tests/cases/", case_name, "_fills.hex"};
     int handle;
     int index = 1;
     void'($value$plusargs("vectors=%s", path));
@@ -1281,6 +1315,337 @@
     check_final_status(pass_total, 0);
   endtask
 
+  // DECODE_ERROR: ID, error beats released one at a time, clears and a mixed stream
+  task automatic check_id();
+    logic [31:0] data;
+    read_register(ID_ADDRESS, data);
+    if (data !== ID_VALUE)
+      fail($sformatf("ID read 0x%08h expected 0x%04h_%04h", data, ID_VALUE[31:16], ID_VALUE[15:0]));
+  endtask
+
+  task automatic expect_error_bits(bit axi_error, bit decode_error, string decode_what, string step);
+    logic [31:0] status;
+    wait_clk(4);
+    read_status(status);
+    if (status[4] != decode_error)
+      fail($sformatf("STATUS.DECODE_ERROR %s: read %0d, expected %0d (STATUS %h)", decode_what, status[4],
+                     decode_error, status));
+    if (status[3] != axi_error)
+      fail($sformatf("STATUS.AXI_ERROR %s: read %0d, expected %0d (STATUS %h)", step, status[3], axi_error,
+                     status));
+  endtask
+
+  task automatic wait_held();
+    for (int i = 0; i < 20000 && fabric.held_beats() == 0; i++)
+      @(posedge clk);
+    if (fabric.held_beats() == 0) begin
+      fail("no held error beat to release");
+      finish_run();
+    end
+  endtask
+
+  // Release one held error beat with the given response and wait until it is taken
+  task automatic release_error(logic [1:0] response);
+    int beats_before = error_beat_cycle.size();
+    wait_held();
+    @(negedge clk);
+    fabric.release_response = response;
+    fabric.release_count = 1;
+    for (int i = 0; i < 5000 && error_beat_cycle.size() == beats_before; i++)
+      @(posedge clk);
+    if (error_beat_cycle.size() == beats_before) begin
+      fail("released error beat not taken");
+      finish_run();
+    end
+  endtask
+
+  // Clear bits 3 and 4 with a DECERR beat released a given number of clk cycles after the setup phase starts
+  // The beat's cycle is returned relative to the first clk edge after the apb_pclk edge that takes the setup
+  // phase, where the request starts to cross, so that trials with the same offset meet the clear alike.
+  task automatic clear_against_beat(int delay, output int offset, output logic [31:0] status);
+    longint request_cycle = 0;
+    int beats_before;
+    wait_held();
+    fabric.quiet = 1;
+    wait (!fabric.present_valid);
+    wait_clk(4);
+    beats_before = error_beat_cycle.size();
+    fork
+      write_register(STATUS_ADDRESS, 32'h18);
+      begin
+        wait (apb_psel);
+        @(posedge apb_pclk);
+        @(posedge clk);
+        @(negedge clk);
+        request_cycle = cycle;
+      end
+      begin
+        wait (apb_psel);
+        @(negedge clk);
+        repeat (delay) @(negedge clk);
+        fabric.release_response = 2'd3;
+        fabric.release_count = 1;
+        for (int i = 0; i < 5000 && error_beat_cycle.size() == beats_before; i++)
+          @(posedge clk);
+      end
+    join
+    if (error_beat_cycle.size() == beats_before) begin
+      fail("released error beat not taken");
+      finish_run();
+    end
+    offset = int'(error_beat_cycle[beats_before] - request_cycle);
+    wait_clk(8);
+    read_status(status);
+    fabric.quiet = 0;
+  endtask
+
+  // Sweep the beat across the clear until AXI_ERROR has read 0 and then 1 four times, then repeat the delay
+  // that met the clear four times. The clear reaches the core through a synchronizer, so its cycle cannot be
+  // seen at the ports. A set of AXI_ERROR in the cycle of its clear wins, so the lowest offset at which it
+  // reads 1 is that cycle. This assumes that a DECERR beat sets both bits in the same cycle.
+  task automatic same_cycle_sweep();
+    int delays[$];
+    int offsets[$];
+    bit axi_bits[$];
+    bit decode_bits[$];
+    int last_clear;
+    int first_set;
+    bit zero_seen = 0;
+    int ones_after = 0;
+    int hits = 0;
+    int hit_delay;
+    bit hit;
+    bit axi_bit;
+
+    // Sweep
+    for (int delay = 0; delay < 80 && ones_after < 4; delay++) begin
+      sweep_trial(delay, delays, offsets, axi_bits, decode_bits, axi_bit);
+      if (!axi_bit) begin
+        zero_seen = 1;
+        ones_after = 0;
+      end
+      else if (zero_seen) begin
+        ones_after++;
+      end
+    end
+
+    // Repeat the delay that met the clear
+    hit_delay = find_hit_delay(delays, offsets, axi_bits);
+    for (int again = 0; again < 4 && hit_delay >= 0; again++)
+      sweep_trial(hit_delay, delays, offsets, axi_bits, decode_bits, axi_bit);
+
+    // Judge each trial against AXI_ERROR, which the same beat and write set and clear
+    boundary(offsets, axi_bits, last_clear, first_set);
+    if (last_clear + 1 != first_set)
+      $display("note: STATUS bit 3 read 0 up to offset %0d and 1 from offset %0d", last_clear, first_set);
+    foreach (offsets[i]) begin
+      hit = last_clear + 1 == first_set && offsets[i] == first_set;
+      if (hit)
+        hits++;
+      if (hit && !decode_bits[i])
+        fail($sformatf({"STATUS.DECODE_ERROR set and clear in the same cycle: read 0, expected 1 ",
+                        "(trial %0d, beat %0d cycles after the request edge, AXI_ERROR 1)"}, i, offsets[i]));
+      else if (decode_bits[i] != axi_bits[i])
+        fail($sformatf({"STATUS.DECODE_ERROR %0d but AXI_ERROR %0d after a clear of both ",
+                        "(trial %0d, DECERR beat %0d cycles after the request edge)"}, decode_bits[i], axi_bits[i],
+                       i, offsets[i]));
+    end
+    $display("decode_error: set and clear met in the same cycle in %0d of %0d trials", hits, offsets.size());
+    if (hits == 0)
+      fail("STATUS.DECODE_ERROR set and clear in the same cycle never hit by the sweep");
+  endtask
+
+  task automatic sweep_trial(int delay, ref int delays[$], ref int offsets[$], ref bit axi_bits[$],
+                             ref bit decode_bits[$], output bit axi_bit);
+    int offset;
+    logic [31:0] status;
+    clear_against_beat(delay, offset, status);
+    delays.push_back(delay);
+    offsets.push_back(offset);
+    axi_bits.push_back(status[3]);
+    decode_bits.push_back(status[4]);
+    axi_bit = status[3];
+    $display("decode_error: delay %0d, beat %0d cycles after the clear's request edge, STATUS bits 4:3 %b%b",
+             delay, offset, status[4], status[3]);
+    wait_clk(100 + apb_random(100));
+  endtask
+
+  // Highest offset at which AXI_ERROR read 0 and lowest at which it read 1
+  function automatic void boundary(ref int offsets[$], ref bit axi_bits[$], output int last_clear,
+                                   output int first_set);
+    last_clear = -1000;
+    first_set = 1000;
+    foreach (offsets[i]) begin
+      if (!axi_bits[i] && offsets[i] > last_clear)
+        last_clear = offsets[i];
+      if (axi_bits[i] && offsets[i] < first_set)
+        first_set = offsets[i];
+    end
+  endfunction
+
+  // Delay of the first trial whose beat met the clear, or -1
+  function automatic int find_hit_delay(ref int delays[$], ref int offsets[$], ref bit axi_bits[$]);
+    int last_clear;
+    int first_set;
+    boundary(offsets, axi_bits, last_clear, first_set);
+    if (last_clear + 1 == first_set)
+      foreach (offsets[i])
+        if (offsets[i] == first_set)
+          return delays[i];
+    return -1;
+  endfunction
+
+  task automatic run_decode_error();
+    logic [31:0] status;
+    int decode_before;
+    int slverr_before;
+    ready_mode = READY_RANDOM;
+    watchdog_limit = 20000;
+
+    $display("decode_error: ID");
+    check_id();
+
+    $display("decode_error: SLVERR beats alone in mid-traffic");
+    fabric.error_mode = fabric.ERRORS_SLVERR;
+    program_pass(0);
+    start_pass(1);
+    wait_not_pending();
+    program_pass(1);
+    start_pass(1);
+    while (slverr_beat_cycle.size() < 6 && is_running()) begin
+      read_status(status);
+      wait_clk(apb_random(200));
+    end
+    if (slverr_beat_cycle.size() == 0)
+      fail("no SLVERR beat reached the design");
+    expect_error_bits(1, 0, "set by a SLVERR beat", "after SLVERR beats");
+
+    $display("decode_error: error beats released one at a time");
+    fabric.hold_errors = 1;
+    write_register(STATUS_ADDRESS, 32'h18);
+    expect_error_bits(0, 0, "clear: not cleared by a write of 1 to bits 3 and 4",
+                      "after a write of 1 to bits 3 and 4");
+    release_error(2'd2);
+    expect_error_bits(1, 0, "set by a SLVERR beat", "after a SLVERR beat");
+    release_error(2'd3);
+    expect_error_bits(1, 1, "not set by a DECERR beat", "after a DECERR beat");
+
+    $display("decode_error: each bit cleared alone");
+    write_register(STATUS_ADDRESS, 32'h10);
+    expect_error_bits(1, 0, "clear: not cleared by a write of 1 to bit 4", "after a write of 1 to bit 4 alone");
+    release_error(2'd3);
+    expect_error_bits(1, 1, "not set by a DECERR beat", "after a DECERR beat");
+    write_register(STATUS_ADDRESS, 32'h8);
+    expect_error_bits(0, 1, "clear: cleared by a write of 1 to bit 3 alone", "after a write of 1 to bit 3 alone");
+    release_error(2'd2);
+    expect_error_bits(1, 1, "clear: cleared by a SLVERR beat", "after a SLVERR beat");
+    write_register(STATUS_ADDRESS, 32'h10);
+    expect_error_bits(1, 0, "clear: not cleared by a write of 1 to bit 4", "after a write of 1 to bit 4 alone");
+    write_register(STATUS_ADDRESS, 32'h8);
+    expect_error_bits(0, 0, "clear: set again by a write of 1 to bit 3 alone", "after a write of 1 to bit 3 alone");
+
+    $display("decode_error: set and clear in the same cycle");
+    same_cycle_sweep();
+
+    $display("decode_error: DECERR and SLVERR beats mixed in mid-traffic");
+    decode_before = decode_beat_cycle.size();
+    slverr_before = slverr_beat_cycle.size();
+    fabric.error_mode = fabric.ERRORS_MIXED;
+    fabric.hold_errors = 0;
+    while (end_cycle.size() < 2) begin
+      write_register(STATUS_ADDRESS, {27'd0, 2'(apb_random(4)), 3'd0});
+      read_status(status);
+      wait_clk(apb_random(300));
+    end
+    wait_clk(4);
+    read_status(status);
+    $display("decode_error: %0d DECERR and %0d SLVERR beats in the mixed traffic",
+             decode_beat_cycle.size() - decode_before, slverr_beat_cycle.size() - slverr_before);
+    if (decode_beat_cycle.size() == decode_before || slverr_beat_cycle.size() == slverr_before)
+      fail("the mixed traffic lacks DECERR or SLVERR beats");
+    write_register(STATUS_ADDRESS, 32'h1c);
+    expect_register(STATUS_ADDRESS, 32'h0002_0000, "after clearing DONE, AXI_ERROR and DECODE_ERROR");
+  endtask
+
+  // DECODE_ERROR across resets, with DECERR beats on the first fill after each core reset
+  // The first fill's zeros never reach the output, because out_ready stays low and a core reset ends the pass.
+  task automatic first_fill_decode_error(string after);
+    int beats_before = decode_beat_cycle.size();
+    ready_mode = READY_LOW;
+    fabric.first_fill_response = 2'd3;
+    program_pass(0);
+    start_pass(1);
+    for (int i = 0; i < 20000 && decode_beat_cycle.size() == beats_before; i++)
+      @(posedge clk);
+    if (decode_beat_cycle.size() == beats_before)
+      fail($sformatf("no DECERR beat on the first fill after %s", after));
+    else
+      $display("decode_error_reset: first fill after %s on ID %0d, DECERR beat at cycle %0d", after,
+               fabric.first_fill_id, decode_beat_cycle[beats_before]);
+    expect_error_bits(1, 1, {"not set by a DECERR beat on the first fill after ", after},
+                      {"after a DECERR beat on the first fill after ", after});
+    fabric.first_fill_response = 2'd0;
+  endtask
+
+  task automatic run_decode_error_reset();
+    logic [31:0] status;
+    watchdog_limit = 20000;
+    fabric.error_mode = fabric.ERRORS_SLVERR;
+
+    $display("decode_error_reset: ID and STATUS after the power-on reset");
+    check_id();
+    expect_error_bits(0, 0, "after rst_n at power-on", "after rst_n at power-on");
+
+    $display("decode_error_reset: first fill after the power-on reset");
+    first_fill_decode_error("the power-on reset");
+
+    $display("decode_error_reset: APB reset alone");
+    apb_reset_pulse(40.0);
+    repeat (5) @(posedge apb_pclk);
+    expect_error_bits(1, 1, "cleared by an APB reset alone", "after an APB reset alone");
+
+    $display("decode_error_reset: core reset alone");
+    core_reset_pulse(40.0);
+    wait_clk(80);
+    forget_passes();
+    expect_error_bits(0, 0, "after rst_n alone", "after rst_n alone");
+    check_reset_values();
+
+    $display("decode_error_reset: first fill after a core reset");
+    first_fill_decode_error("a core reset");
+
+    $display("decode_error_reset: both resets");
+    fork
+      core_reset_pulse(40.0);
+      apb_reset_pulse(40.0);
+    join
+    wait_clk(80);
+    forget_passes();
+    expect_error_bits(0, 0, "after rst_n with the APB reset", "after rst_n with the APB reset");
+
+    $display("decode_error_reset: first fill after both resets");
+    first_fill_decode_error("both resets");
+    core_reset_pulse(40.0);
+    wait_clk(80);
+    forget_passes();
+    expect_error_bits(0, 0, "after rst_n alone", "after rst_n alone");
+
+    $display("decode_error_reset: passes with mixed error beats, then an APB reset alone");
+    fabric.error_mode = fabric.ERRORS_MIXED;
+    ready_mode = READY_RANDOM;
+    run_passes(0, pass_total - 1);
+    wait_clk(4);
+    read_status(status);
+    if (!status[4])
+      fail("STATUS.DECODE_ERROR not set by a DECERR beat in the passes after the resets");
+    apb_reset_pulse(40.0);
+    repeat (5) @(posedge apb_pclk);
+    expect_error_bits(1, 1, "cleared by an APB reset alone", "after an APB reset alone");
+    write_register(STATUS_ADDRESS, 32'h1c);
+    expect_register(STATUS_ADDRESS, {16'(pass_total), 16'h0},
+                    "after clearing DONE, AXI_ERROR and DECODE_ERROR");
+  endtask
+
   // Time limit
   initial begin
     real limit_ns;
@@ -1336,6 +1701,8 @@
       "reset_core": run_reset_core();
       "reset_apb": run_reset_apb();
       "reset_both": run_reset_both();
+      "decode_error": run_decode_error();
+      "decode_error_reset": run_decode_error_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
