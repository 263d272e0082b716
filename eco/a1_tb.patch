diff -ruN a/tb/pge_tb.sv b/tb/pge_tb.sv
--- a/tb/pge_tb.sv	2026-12-27 14:16:18.484754309 +0000
+++ b/tb/pge_tb.sv	2026-12-27 14:16:18.493878738 +0000
@@ -6,6 +6,8 @@
 
   localparam int TILE_TO_OUT_LIMIT = 13;
   localparam int BEATS_PER_KCYCLE_GOAL = 990;
+  localparam int UNDERRUN_LAG = 4;
+  localparam int REISSUE_LIMIT = 3;
 
   // Clocks and resets
   real         clk_period = 1.0;
@@ -374,6 +376,7 @@
   function automatic void expect_walk(int first);
     descriptor_t d;
     tile_t t;
+    sink.start_run();
     for (int entry = first; entry < 64; entry++) begin
       d = list_descriptor(entry);
       for (int k = 0; k <= int'(d.tiles); k++) begin
@@ -461,27 +464,68 @@
       fail("STATUS.BUSY still set after the last beat left");
   endtask
 
-  // Waits for the last beat, then checks BUSY, DONE, RD_ERR and irq, and clears INT_STATUS
-  task automatic serve_finish_walk();
+  // INT_STATUS against the bench's model. UNDERRUN may set while the read is under way, and the engine may set it a few
+  // cycles after the sink saw the gap, so a set in that window may read either way.
+  logic [31:0] int_status = '0;
+  int          underrun_clears = 0;
+
+  task automatic serve_check_int_status(logic [1:0] low_bits);
     logic [31:0] value;
     bit error;
+    bit must_be_set;
+    bit may_be_set;
+    must_be_set = !sink.underrun_unknown && sink.underrun_set_cycle >= 0 &&
+                  sink.underrun_set_cycle + UNDERRUN_LAG <= cycle;
+    read_value(INT_STATUS_ADDRESS, value, error);
+    may_be_set = sink.underrun_unknown || sink.underrun_set_cycle >= 0;
+    if (error || value[31:3] != 0 || value[1:0] != low_bits || (value[2] && !may_be_set) || (!value[2] && must_be_set))
+      fail($sformatf("INT_STATUS 0x%08h (PSLVERR %0d), expected DONE %0d RD_ERR %0d UNDERRUN %0d%0s", value, error,
+                     low_bits[0], low_bits[1], must_be_set, must_be_set || !may_be_set ? "" : " or 1"));
+    if (sink.underrun_unknown) begin
+      sink.underrun_unknown = 0;
+      sink.underrun_set_cycle = value[2] ? cycle : -1;
+    end
+    int_status = value;
+  endtask
+
+  // A gap that the sink sees just before or during the clearing write leaves the bit unknown until the next read
+  task automatic serve_clear_underrun();
+    longint start_cycle;
+    start_cycle = cycle;
+    write_expect(INT_STATUS_ADDRESS, UNDERRUN, 1'b0);
+    if (sink.underrun_set_cycle >= 0 && sink.underrun_last_cycle + UNDERRUN_LAG > start_cycle)
+      sink.underrun_unknown = 1;
+    else
+      sink.underrun_set_cycle = -1;
+    underrun_clears++;
+  endtask
+
+  // Waits for the last beat, then checks BUSY, INT_STATUS and irq, and clears INT_STATUS one write at a time
+  task automatic serve_finish_walk();
     bit read_error;
+    bit underrun;
     serve_wait_idle();
     read_error = memory.error_beats > error_beats_cleared;
-    read_value(INT_STATUS_ADDRESS, value, error);
-    if (error || value != {30'b0, read_error, 1'b1})
-      fail($sformatf("INT_STATUS after the walk: 0x%08h (PSLVERR %0d), expected DONE 1 RD_ERR %0d", value, error,
-                     read_error));
-    serve_check_irq(|(value[1:0] & enable_shadow));
+    serve_check_int_status({read_error, 1'b1});
+    underrun = int_status[2];
+    serve_check_irq(|(int_status[1:0] & enable_shadow));
     if (memory.expected_ar.size() != 0 || memory.observed_ar.size() != 0)
       fail($sformatf("bursts of the walk: %0d expected not issued, %0d issued beyond the walk",
                      memory.expected_ar.size(), memory.observed_ar.size()));
     if (!memory.idle())
       fail($sformatf("%0d bursts still outstanding after the walk", memory.outstanding));
+    if (underrun) begin
+      write_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
+      serve_check_int_status({read_error, 1'b1});
+    end
     write_expect(INT_STATUS_ADDRESS, 32'h3, 1'b0);
     error_beats_cleared = memory.error_beats;
-    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
+    serve_check_int_status(2'b00);
     serve_check_irq(1'b0);
+    if (underrun) begin
+      serve_clear_underrun();
+      read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
+    end
   endtask
 
   // Polls a core-side register until the APB side sees the core out of reset
@@ -499,6 +543,24 @@
       fail("core-side registers still refused after the core reset");
   endtask
 
+  // Reads from the first pclk cycle after a reset ends until the core side answers; the first answer is checked
+  task automatic serve_first_read(logic [15:0] address, logic [31:0] expected);
+    logic [31:0] value;
+    bit error;
+    int attempts;
+    error = 1;
+    attempts = 0;
+    while (error && attempts < 60) begin
+      read_value(address, value, error);
+      attempts++;
+    end
+    if (error)
+      fail($sformatf("reads of 0x%04h still refused after the reset", address));
+    else if (value != expected)
+      fail($sformatf("first read of 0x%04h after the reset: 0x%08h, expected 0x%08h", address, value, expected));
+    $display("first read of 0x%04h after the reset answered at attempt %0d", address, attempts);
+  endtask
+
   task automatic core_reset_pulse(real length);
     rst_n = 1'b0;
     #(length);
@@ -667,6 +729,9 @@
     STEP_WAIT_IDLE,
     STEP_CHECK_MASK_WORD,
     STEP_RESET_TRIAL,
+    STEP_CHECK_INT_STATUS,
+    STEP_CLEAR_UNDERRUN,
+    STEP_FIRST_READ,
     STEP_CHECK_BUSY
   } step_t;
 
@@ -708,6 +773,9 @@
       STEP_WAIT_IDLE: serve_wait_idle();
       STEP_CHECK_MASK_WORD: serve_check_mask_word(step_argument[0], step_argument[1]);
       STEP_RESET_TRIAL: serve_reset_trial(step_argument[0], 16'(step_argument[1]), step_argument[2]);
+      STEP_CHECK_INT_STATUS: serve_check_int_status(2'(step_argument[0]));
+      STEP_CLEAR_UNDERRUN: serve_clear_underrun();
+      STEP_FIRST_READ: serve_first_read(16'(step_argument[0]), 32'(step_argument[1]));
       default: begin
         serve_check_status_busy(flag);
         step_result = flag;
@@ -772,6 +840,18 @@
     busy = step_result != 0;
   endtask
 
+  task automatic check_int_status(logic [1:0] low_bits);
+    step(STEP_CHECK_INT_STATUS, int'(low_bits));
+  endtask
+
+  task automatic clear_underrun();
+    step(STEP_CLEAR_UNDERRUN);
+  endtask
+
+  task automatic first_read(logic [15:0] address, logic [31:0] expected);
+    step(STEP_FIRST_READ, int'(address), int'(expected));
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -793,11 +873,39 @@
     $display("FIGURE workload_start_ns %0d", int'(start_time));
     $display("FIGURE workload_end_ns %0d", int'(sink.last_beat_time));
     $display("workload: %0d beats over %0d cycles, %0d uncontended tiles", sink.beats_total, span, uncontended_tiles);
+    $display("workload: pause of %0d cycles after the first tile, %0d underrun cycles, %0d of %0d first gathers at four credits",
+             sink.pause_cycles, sink.underrun_cycles, memory.first_gathers_at_four, memory.first_gathers);
     if (beats_per_kcycle < BEATS_PER_KCYCLE_GOAL)
       fail($sformatf("%0d output beats per 1000 cycles, at least %0d required", beats_per_kcycle,
                      BEATS_PER_KCYCLE_GOAL));
     if (uncontended_tiles == 0)
       fail("no tile of the workload completed without contention");
+    latency_pass(108, 1);
+    latency_pass(120, 0);
+  endtask
+
+  // The workload pass again at a longer read latency, with the rate expected at or below the goal. A tile's
+  // first gather waits for four free credits, so A1 loses rate at a shorter latency than A0.
+  task automatic latency_pass(int latency, bit full_rate);
+    longint beats_before;
+    longint span;
+    int beats_per_kcycle;
+    memory.configure(latency, latency, 100, IN_ORDER, 0, 0, 0);
+    beats_before = sink.beats_total;
+    sink.first_beat_cycle = -1;
+    run_walk(0);
+    finish_walk();
+    span = sink.last_beat_cycle - sink.first_beat_cycle + 1;
+    beats_per_kcycle = int'((sink.beats_total - beats_before) * 1000 / span);
+    $display("FIGURE out_beats_per_kcycle_at_latency_%0d %0d", latency, beats_per_kcycle);
+    $display("workload at %0d cycles of read latency: %0d beats over %0d cycles", latency, sink.beats_total - beats_before,
+             span);
+    if (full_rate && beats_per_kcycle < BEATS_PER_KCYCLE_GOAL)
+      fail($sformatf("%0d output beats per 1000 cycles at %0d cycles of latency, at least %0d expected", beats_per_kcycle,
+                     latency, BEATS_PER_KCYCLE_GOAL));
+    if (!full_rate && beats_per_kcycle >= BEATS_PER_KCYCLE_GOAL)
+      fail($sformatf("%0d output beats per 1000 cycles at %0d cycles of latency, below %0d expected", beats_per_kcycle,
+                     latency, BEATS_PER_KCYCLE_GOAL));
   endtask
 
   task automatic test_random();
@@ -833,6 +941,134 @@
       fail("random traffic reached no error response, interleaving or reordering");
   endtask
 
+  // Credit rule, with returns let through one burst at a time
+
+  int reissue_worst = 0;
+
+  task automatic wait_issued(longint count, int limit_cycles);
+    int waited;
+    waited = 0;
+    while (memory.issue_count < count && waited < limit_cycles) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (memory.issue_count < count)
+      fail($sformatf("burst %0d not issued within %0d cycles (%0d credits free)", count - 1, limit_cycles,
+                     memory.free_credits()));
+  endtask
+
+  // Bursts return in order, so every burst below the limit has returned once this many have completed
+  task automatic wait_returned(int limit_cycles);
+    int waited;
+    waited = 0;
+    while (memory.issue_count - memory.outstanding < memory.return_limit && waited < limit_cycles) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (memory.issue_count - memory.outstanding < memory.return_limit)
+      fail($sformatf("%0d bursts returned after %0d cycles, %0d let through", memory.issue_count - memory.outstanding,
+                     limit_cycles, memory.return_limit));
+  endtask
+
+  // The next gather must follow the RLAST that frees its credit within a few cycles
+  task automatic release_and_issue(int returns);
+    longint issued;
+    longint latency;
+    issued = memory.issue_count;
+    if (memory.free_credits() != (issued % 64 == 0 ? 3 : 0))
+      fail($sformatf("bench error: %0d credits free before the return for burst %0d", memory.free_credits(), issued));
+    memory.return_limit += returns;
+    wait_issued(issued + 1, 400);
+    latency = memory.last_ar_cycle - memory.last_rlast_cycle;
+    if (latency > reissue_worst)
+      reissue_worst = int'(latency);
+    if (latency > REISSUE_LIMIT)
+      fail($sformatf("burst %0d (tile %0d, nozzle %0d) issued %0d cycles after the RLAST that freed a credit", issued,
+                     issued / 64, issued % 64, latency));
+  endtask
+
+  // A first gather at the head with fewer than four free credits must wait
+  task automatic hold_first_gather(int free, int cycles);
+    longint issued;
+    issued = memory.issue_count;
+    wait_returned(400);
+    wait_cycles(cycles);
+    if (memory.issue_count != issued)
+      fail($sformatf("tile %0d: first gather not held with %0d credits free (%0d bursts issued while waiting)",
+                     issued / 64, free, memory.issue_count - issued));
+    else if (memory.free_credits() != free || issued % 64 != 0)
+      fail($sformatf("bench error: burst %0d at the head with %0d credits free, %0d intended", issued,
+                     memory.free_credits(), free));
+  endtask
+
+  task automatic credit_walk();
+    descriptor_t d;
+    longint base;
+    memory.configure(20, 20, 100, IN_ORDER, 0, 0, 0);
+    sink.ready_percent = 100;
+    base = memory.issue_count;
+    memory.return_limit = base;
+    d = random_descriptor(0, 0, 1'b1);
+    d.tiles = 12'd4;
+    write_descriptor(6, d);
+    run_walk(6);
+
+    // Tile 0 takes every credit, then each return lets one more of its gathers out
+    wait_issued(base + 32, 400);
+    wait_cycles(16);
+    if (memory.issue_count != base + 32)
+      fail($sformatf("%0d bursts issued with no credit free", memory.issue_count - base - 32));
+    while (memory.issue_count < base + 64)
+      release_and_issue(1);
+
+    // Tile 1 meets one, two and three free credits in turn
+    for (int free = 1; free <= 3; free++) begin
+      memory.return_limit++;
+      hold_first_gather(free, 48);
+    end
+    release_and_issue(1);
+    wait_issued(base + 68, 12);
+
+    // Tile 2 finds two credits free when its first gather reaches the head, tile 3 finds three
+    while (memory.issue_count < base + 126)
+      release_and_issue(1);
+    memory.return_limit += 4;
+    wait_issued(base + 128, 400);
+    hold_first_gather(2, 48);
+    memory.return_limit++;
+    hold_first_gather(3, 16);
+    release_and_issue(1);
+    wait_issued(base + 132, 12);
+    while (memory.issue_count < base + 191)
+      release_and_issue(1);
+    memory.return_limit += 4;
+    wait_issued(base + 192, 400);
+    hold_first_gather(3, 48);
+    release_and_issue(1);
+    wait_issued(base + 196, 12);
+
+    // Tile 3 ends with ARREADY low, so that its last gather issues with exactly four credits free and tile 4's
+    // first gather reaches the head one cycle later with three
+    while (memory.issue_count < base + 253)
+      release_and_issue(1);
+    memory.arready_percent = 0;
+    wait_cycles(2);
+    memory.return_limit += 6;
+    wait_returned(400);
+    wait_cycles(16);
+    if (memory.issue_count != base + 253)
+      fail($sformatf("bench error: %0d bursts accepted with ARREADY low", memory.issue_count - base - 253));
+    memory.arready_percent = 100;
+    wait_issued(base + 256, 16);
+    hold_first_gather(3, 48);
+    release_and_issue(1);
+
+    memory.return_limit = -1;
+    finish_walk();
+    $display("credits: first gathers held with one to three credits free, and with three right after the last gather of",
+             " a tile took the fourth; reissue within %0d cycles of RLAST", reissue_worst);
+  endtask
+
   task automatic test_first_tile();
     descriptor_t d;
     load_mask_bank(0);
@@ -857,6 +1093,8 @@
     write_descriptor(5, d);
     run_walk(5);
     finish_walk();
+
+    credit_walk();
   endtask
 
   // Tiles A, B, C: one burst of B is held until C's first beat, and C waits until A has left
@@ -1123,6 +1361,29 @@
       finish_walk();
     end
 
+    // A core reset with UNDERRUN set, and a read of INT_STATUS from the first pclk cycle after it
+    begin
+      int first;
+      d = random_descriptor(0, 0, 1'b1);
+      d.tiles = 12'd4;
+      write_descriptor(51, d);
+      memory.configure(60, 60, 100, IN_ORDER, 0, 0, 0);
+      sink.ready_percent = 100;
+      first = sink.tile_count;
+      memory.add_hold(first + 2, 63, 63, 3, HOLD_UNTIL_OUTPUT, first + 1, 10);
+      run_walk(51);
+      while (sink.underrun_set_cycle < 0 && sink.pending_beats() > 256)
+        @(posedge clk);
+      if (sink.underrun_set_cycle < 0)
+        fail("bench error: no underrun before the core reset");
+      wait_cycles(UNDERRUN_LAG);
+      check_int_status(2'b00);
+      #(random_below(1000) / 1000.0 * clk_period);
+      core_reset_pulse(reset_length);
+      first_read(INT_STATUS_ADDRESS, 32'h0);
+      check_cleared_registers();
+    end
+
     // A long core reset: ID still answers, core-side accesses are refused and have no effect
     write_list(60, 32'h0f1e_2d3c);
     begin
@@ -1163,12 +1424,21 @@
     wait_idle();
     set_enable(2'b01);
     check_irq(1'b1);
+
+    // Tile 2 of the long walk completes late, so that UNDERRUN is set before the last APB reset
+    memory.add_hold(sink.tile_count + 2, 63, 63, 3, HOLD_UNTIL_OUTPUT, sink.tile_count + 1, 10);
     run_walk(2);
     for (int round = 0; round < 4; round++) begin
       logic [15:0] address;
       logic [31:0] new_value;
       bit write;
       wait_cycles(200 + random_below(200));
+      if (round == 3) begin
+        while (sink.underrun_set_cycle < 0 && sink.pending_beats() > 512)
+          @(posedge clk);
+        if (sink.underrun_set_cycle < 0)
+          fail("bench error: no underrun before the last APB reset");
+      end
       write = round != 1;
       address = round == 2 ? INT_ENABLE_ADDRESS : mask_address(2, 7, round % 4);
       new_value = round == 2 ? 32'h3 : random_word();
@@ -1184,8 +1454,8 @@
           apb_reset_pulse(reset_length);
         end
       join
-      // The first access after presetn starts in the first pclk cycle
-      read_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
+      // The first access after presetn starts in the first pclk cycle; INT_STATUS lives in the core and is kept
+      check_int_status(2'b01);
       check_irq(1'b1);
       read_value(address, value, error);
       if (error)
@@ -1262,6 +1532,34 @@
       finish_walk();
     end
 
+    // Both resets with UNDERRUN set, and a read of INT_STATUS from the first pclk cycle after them
+    begin
+      int first;
+      d = random_descriptor(0, 0, 1'b1);
+      d.tiles = 12'd4;
+      write_descriptor(6, d);
+      memory.configure(60, 60, 100, IN_ORDER, 0, 0, 0);
+      first = sink.tile_count;
+      memory.add_hold(first + 2, 63, 63, 3, HOLD_UNTIL_OUTPUT, first + 1, 10);
+      run_walk(6);
+      while (sink.underrun_set_cycle < 0 && sink.pending_beats() > 256)
+        @(posedge clk);
+      if (sink.underrun_set_cycle < 0)
+        fail("bench error: no underrun before both resets");
+      wait_cycles(UNDERRUN_LAG);
+      check_int_status(2'b00);
+      #(random_below(1000) / 1000.0 * clk_period);
+      fork
+        core_reset_pulse(reset_length + random_below(10000) / 1000.0);
+        begin
+          #(random_below(5000) / 1000.0);
+          apb_reset_pulse(reset_length + 10.0);
+        end
+      join
+      first_read(INT_STATUS_ADDRESS, 32'h0);
+      check_cleared_registers();
+    end
+
     // rst_n in each clk cycle of one pass-list write
     write_list(100, 32'h1234_5678);
     setup_to_done = apb.done_time - apb.setup_time;
@@ -1370,7 +1668,7 @@
     if (!error)
       sink.mask_shadow[3][17][95:64] = bank3_word[95:64];
     $display("registers: write to bank 3 early in the walk %s", error ? "refused" : "accepted");
-    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
+    check_int_status(2'b00);
     check_status_busy(started);
     if (!started)
       fail("STATUS.BUSY clear during a walk");
@@ -1406,13 +1704,13 @@
     run_walk(1);
     wait_idle();
     check_irq(1'b0);
-    read_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
+    check_int_status(2'b01);
     set_enable(2'b10);
     check_irq(1'b0);
     set_enable(2'b01);
     check_irq(1'b1);
     write_expect(INT_STATUS_ADDRESS, 32'h2, 1'b0);
-    read_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
+    check_int_status(2'b01);
     check_irq(1'b1);
     set_enable(2'b00);
     check_irq(1'b0);
@@ -1429,10 +1727,10 @@
       fail($sformatf("bench error: %0d error responses returned, 3 chosen", memory.error_beats - error_beats_cleared));
     check_irq(1'b1);
     write_expect(INT_STATUS_ADDRESS, 32'h1, 1'b0);
-    read_expect(INT_STATUS_ADDRESS, 32'h2, 1'b0);
+    check_int_status(2'b10);
     write_expect(INT_STATUS_ADDRESS, 32'h2, 1'b0);
     error_beats_cleared = memory.error_beats;
-    read_expect(INT_STATUS_ADDRESS, 32'h0, 1'b0);
+    check_int_status(2'b00);
     check_irq(1'b0);
 
     // START written as BUSY falls; every refused one must leave the walk alone
@@ -1447,6 +1745,145 @@
     finish_walk();
   endtask
 
+  // Gaps between the tiles of one walk with the sink ready. A probed tile's last beat is held back until a chosen
+  // cycle, and so is the tile after it, which would otherwise stand at the head of the R channel waiting for its group
+  // and delay the held beat.
+  typedef enum int {
+    PROBE_SEARCH,
+    PROBE_LATE,
+    PROBE_NOT_READY,
+    PROBE_DONE
+  } probe_t;
+
+  task automatic underrun_walk();
+    descriptor_t d;
+    int first;
+    int hold_last [16];
+    int hold_next [16];
+    probe_t stage;
+    int probes;
+    int offset;
+    int zero_offset;
+    int wide_offset;
+    int wide_gap;
+    longint one_gap_completion;
+    longint cleared_at;
+    memory.configure(100, 100, 100, IN_ORDER, 0, 0, 0);
+    sink.ready_percent = 100;
+    first = sink.tile_count;
+    for (int j = 2; j < 16; j += 2) begin
+      hold_last[j] = memory.holds.size();
+      memory.add_hold(first + j, 63, 63, 3, HOLD_UNTIL_CYCLE, 32'h7fff_ffff, 0);
+      hold_next[j] = memory.holds.size();
+      memory.add_hold(first + j + 1, 0, 63, 0, HOLD_UNTIL_CYCLE, 32'h7fff_ffff, 0);
+    end
+    d = random_descriptor(0, 0, 1'b1);
+    d.tiles = 12'd15;
+    write_descriptor(6, d);
+    set_enable(2'b11);
+    run_walk(6);
+
+    // Probes: a search for a one-cycle gap, a tile ten cycles later than the latest that leaves no gap, and the same
+    // with out_ready low through the gap
+    stage = PROBE_SEARCH;
+    probes = 0;
+    offset = -28;
+    zero_offset = -1000;
+    wide_offset = 1000;
+    wide_gap = 0;
+    one_gap_completion = 10;
+    cleared_at = sink.underrun_cycles;
+    for (int j = 1; j < 16; j++) begin
+      int k;
+      longint last_beat;
+      longint gap;
+      longint not_ready_gap;
+      longint completion;
+      k = first + j - 1;
+      while (!sink.first_out_cycle.exists(k))
+        @(posedge clk);
+      last_beat = sink.first_out_cycle[k] + 255;
+      if (j % 2 == 0) begin
+        case (stage)
+          PROBE_SEARCH: begin
+            memory.release_hold(hold_last[j], last_beat + offset);
+            memory.release_hold(hold_next[j], last_beat + offset);
+          end
+          PROBE_LATE, PROBE_NOT_READY: begin
+            memory.release_hold(hold_last[j], last_beat + one_gap_completion + 8);
+            memory.release_hold(hold_next[j], last_beat + one_gap_completion + 8);
+            if (stage == PROBE_NOT_READY)
+              sink.stalls.push_back('{tile: k + 1, beat: 0, length: 80});
+          end
+          default: begin
+            memory.release_hold(hold_last[j], 0);
+            memory.release_hold(hold_next[j], 0);
+          end
+        endcase
+      end
+      gap = sink.underrun_cycles;
+      not_ready_gap = sink.not_ready_gap_cycles;
+      while (!sink.first_out_cycle.exists(k + 1))
+        @(posedge clk);
+      gap = sink.underrun_cycles - gap;
+      not_ready_gap = sink.not_ready_gap_cycles - not_ready_gap;
+      completion = memory.last_r_cycle[k + 1] - last_beat;
+      if (j % 2 == 1 && sink.underrun_set_cycle < 0)
+        continue;
+      wait_cycles(UNDERRUN_LAG);
+      check_int_status(2'b00);
+      if (j % 2 == 0 && stage != PROBE_DONE)
+        $display("underrun: tile %0d of the walk complete %0d cycles after the previous tile's last beat, gap %0d (%0d not ready), UNDERRUN %0d",
+                 j, completion, gap, not_ready_gap, int_status[2]);
+      if (j % 2 == 0) begin
+        case (stage)
+          PROBE_SEARCH: begin
+            probes++;
+            if (gap == 1 && sink.underrun_cycles - cleared_at == 1) begin
+              one_gap_completion = completion;
+              stage = PROBE_LATE;
+            end else begin
+              if (gap == 0)
+                zero_offset = offset;
+              else if (gap > 1 && offset < wide_offset) begin
+                wide_offset = offset;
+                wide_gap = int'(gap);
+              end
+              if (wide_offset == 1000)
+                offset += 4;
+              else if (wide_offset - (wide_gap - 1) > zero_offset)
+                offset = wide_offset - (wide_gap - 1);
+              else
+                offset = zero_offset + 1;
+              if (probes == 5) begin
+                fail("no gap of exactly one cycle in five probes");
+                stage = PROBE_LATE;
+              end
+            end
+          end
+          PROBE_LATE: begin
+            if (gap < 2)
+              fail($sformatf("bench error: a tile complete %0d cycles after the previous tile's last beat left a gap of %0d",
+                             completion, gap));
+            stage = PROBE_NOT_READY;
+          end
+          PROBE_NOT_READY: begin
+            if (gap != 0 || not_ready_gap == 0)
+              fail($sformatf("bench error: gap of %0d cycles with out_ready high and %0d with it low", gap,
+                             not_ready_gap));
+            stage = PROBE_DONE;
+          end
+          default: ;
+        endcase
+      end
+      if (int_status[2]) begin
+        clear_underrun();
+        cleared_at = sink.underrun_cycles;
+      end
+    end
+    finish_walk();
+  endtask
+
   task automatic test_backpressure();
     descriptor_t d;
     int beats [15];
@@ -1473,6 +1910,12 @@
     run_walk(4);
     finish_walk();
     $display("backpressure: %0d cycles with out_ready low", sink.stall_cycles_total);
+
+    sink.ready_percent = 100;
+    sink.long_stall_permille = 0;
+    sink.ready_at_negedge = 0;
+    underrun_walk();
+    $display("backpressure: UNDERRUN cleared %0d times", underrun_clears);
   endtask
 
   // Run
diff -ruN a/tb/pge_tb_memory.sv b/tb/pge_tb_memory.sv
--- a/tb/pge_tb_memory.sv	2026-12-27 14:16:18.484937682 +0000
+++ b/tb/pge_tb_memory.sv	2026-12-27 14:16:18.494862048 +0000
@@ -54,6 +54,7 @@
   longint      error_beat_numbers[$];
   logic [31:0] seed = 0;
   hold_t       holds[$];
+  longint      return_limit = -1;
   logic [39:0] expected_ar[$];
 
   // Records since the last reset
@@ -71,6 +72,8 @@
   longint      ready_high_since = 0;
   logic [39:0] observed_ar[$];
   int          error_beats = 0;
+  longint      last_rlast_cycle = -1;
+  longint      last_ar_cycle = -1;
 
   // Scenario counters over the whole run
   int          held_cycles = 0;
@@ -78,6 +81,8 @@
   int          reuse_while_held = 0;
   int          reorder_events = 0;
   int          error_total = 0;
+  int          first_gathers = 0;
+  int          first_gathers_at_four = 0;
   int          failures = 0;
 
   logic [63:0] random_state = 64'h1;
@@ -129,6 +134,16 @@
                       kind: kind, argument: argument, delay: delay});
   endfunction
 
+  function automatic void release_hold(int index, longint at_cycle);
+    holds[index].kind = HOLD_UNTIL_CYCLE;
+    holds[index].argument = int'(at_cycle);
+    holds[index].delay = 0;
+  endfunction
+
+  function automatic int free_credits();
+    return credits - outstanding;
+  endfunction
+
   function automatic bit idle();
     return outstanding == 0 && !presenting;
   endfunction
@@ -148,6 +163,7 @@
     observed_ar.delete();
     expected_ar.delete();
     holds.delete();
+    return_limit = -1;
     error_beat_numbers.delete();
     error_beats = 0;
     presenting = 0;
@@ -157,6 +173,8 @@
 
   function automatic bit held(int id);
     longint release_cycle;
+    if (return_limit >= 0 && bursts[id].order >= return_limit)
+      return 1;
     foreach (holds[i]) begin
       if (holds[i].tile != bursts[id].tile || bursts[id].nozzle < holds[i].nozzle_first ||
           bursts[id].nozzle > holds[i].nozzle_last || bursts[id].beats < holds[i].from_beat)
@@ -164,6 +182,8 @@
       if (holds[i].kind == HOLD_UNTIL_OUTPUT)
         release_cycle = out_done_cycle.exists(holds[i].argument) ?
                         out_done_cycle[holds[i].argument] + holds[i].delay : -1;
+      else if (holds[i].kind == HOLD_UNTIL_CYCLE)
+        release_cycle = longint'(holds[i].argument) + holds[i].delay;
       else
         release_cycle = first_r_cycle.exists(holds[i].argument) ?
                         first_r_cycle[holds[i].argument] + holds[i].delay : -1;
@@ -227,6 +247,20 @@
     presenting = 1;
   endtask
 
+  // The model frees an ID at the edge that accepts its RLAST, never after the engine can, so its count of free credits
+  // is at least the one that the engine decided on
+  function automatic void check_first_gather();
+    last_ar_cycle = cycle;
+    if (issue_count % 64 != 0)
+      return;
+    first_gathers++;
+    if (free_credits() == 4)
+      first_gathers_at_four++;
+    if (free_credits() < 4)
+      fail($sformatf("ARVALID rose for the first gather of tile %0d with %0d read credits free, four required",
+                     issue_count / 64, free_credits()));
+  endfunction
+
   task automatic accept_address();
     burst_t b;
     if (araddr[6:0] != 0)
@@ -284,6 +318,7 @@
       bursts[id].busy = 0;
       outstanding--;
       partial_id = -1;
+      last_rlast_cycle = cycle;
     end else
       partial_id = id;
     presenting = 0;
@@ -324,6 +359,8 @@
 
       if (ar_waiting && (!arvalid || araddr != ar_waiting_address || arid != ar_waiting_id))
         fail("ARVALID fell or ARADDR/ARID changed before ARREADY");
+      if (arvalid && !ar_waiting)
+        check_first_gather();
       if (arvalid && arready)
         accept_address();
       ar_waiting = arvalid && !arready;
diff -ruN a/tb/pge_tb_pkg.sv b/tb/pge_tb_pkg.sv
--- a/tb/pge_tb_pkg.sv	2026-12-27 14:16:18.485015748 +0000
+++ b/tb/pge_tb_pkg.sv	2026-12-27 14:16:18.495154215 +0000
@@ -33,6 +33,7 @@
   localparam int INTERLEAVE = 2;
   localparam int HOLD_UNTIL_OUTPUT = 0;
   localparam int HOLD_UNTIL_FIRST_BEAT = 1;
+  localparam int HOLD_UNTIL_CYCLE = 2;
 
   // Register map
   localparam logic [15:0] ID_ADDRESS         = 16'h0000;
@@ -43,6 +44,7 @@
   localparam logic [15:0] PASS_LIST_ADDRESS  = 16'h1000;
   localparam logic [15:0] MASK_ADDRESS       = 16'h4000;
   localparam logic [31:0] ID_VALUE           = 32'h5047_4501;
+  localparam logic [31:0] UNDERRUN           = 32'h0000_0004;
 
   function automatic logic [15:0] list_address(int register_index);
     return PASS_LIST_ADDRESS + 16'(4 * register_index);
diff -ruN a/tb/pge_tb_sink.sv b/tb/pge_tb_sink.sv
--- a/tb/pge_tb_sink.sv	2026-12-27 14:16:18.485067255 +0000
+++ b/tb/pge_tb_sink.sv	2026-12-27 14:16:18.495422988 +0000
@@ -45,6 +45,16 @@
   int           failures = 0;
   int           stall_cycles_total = 0;
 
+  // Underrun reference: cycles of a run between its first and last beat with out_ready high and no beat, outside the
+  // pause after the run's first tile
+  int           run_first_tile = 0;
+  longint       underrun_cycles = 0;
+  longint       underrun_set_cycle = -1;
+  longint       underrun_last_cycle = -1;
+  bit           underrun_unknown = 0;
+  longint       not_ready_gap_cycles = 0;
+  longint       pause_cycles = 0;
+
   logic [255:0] rows [64][4];
   tile_t        current;
   bit           waiting = 0;
@@ -78,6 +88,27 @@
     return expected_tiles.size() * 256 - beat_in_tile;
   endfunction
 
+  function automatic void start_run();
+    if (pending_beats() != 0)
+      fail("bench error: a run started with beats of the previous one due");
+    run_first_tile = tile_count;
+  endfunction
+
+  function automatic void watch_underrun();
+    if (out_valid || pending_beats() == 0 || (tile_count == run_first_tile && beat_in_tile == 0))
+      return;
+    if (tile_count == run_first_tile + 1 && beat_in_tile == 0)
+      pause_cycles++;
+    else if (!out_ready)
+      not_ready_gap_cycles++;
+    else begin
+      underrun_cycles++;
+      underrun_last_cycle = cycle;
+      if (underrun_set_cycle < 0)
+        underrun_set_cycle = cycle;
+    end
+  endfunction
+
   function automatic void load_rows(tile_t t);
     for (int n = 0; n < nozzles; n++)
       for (int b = 0; b < burst_beats; b++)
@@ -168,6 +199,8 @@
   endfunction
 
   function automatic void clear_records();
+    underrun_set_cycle = -1;
+    underrun_unknown = 0;
     expected_tiles.delete();
     first_out_cycle.delete();
     ready_low_before_first_out.delete();
@@ -194,6 +227,7 @@
         stall_cycles_total++;
         ready_low_cycle = cycle;
       end
+      watch_underrun();
       if (out_valid && out_ready)
         accept();
       ready_next = next_ready();
