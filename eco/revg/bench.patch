--- a/tb/rbc_lane_tb.sv
+++ b/tb/rbc_lane_tb.sv
@@ -12,6 +12,7 @@
   localparam int CREDIT_SLACK = 12;
   localparam int LATENCY_LIMIT = 64;
   localparam int SAT_SETTLE_CYCLES = 32;
+  localparam int SAT_LATENCY_LIMIT = 16;
   localparam int QUIET_CYCLES = 200;
 
   // Rules that pick out each layer, a difference, the intersection, odd parity and the union
@@ -112,6 +113,7 @@
     function new(int seed);
       random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed) * 64'h94D0_49BB_1331_11EB;
       if (random_state == 0) random_state = 1;
+      carry_valid = 1'b0;
     endfunction
 
     function int unsigned random_word();
@@ -262,6 +264,87 @@
       send_marker();
     endfunction
 
+    // Idle cycles before an update: mostly none or one, so that it meets the update before it in the write
+    // register or in the register behind it
+    function int hot_gap();
+      case (random_range(0, 9))
+        0, 1, 2, 3, 4: return 0;
+        5, 6, 7: return 1;
+        8: return 2;
+        default: return 3;
+      endcase
+    endfunction
+
+    // Tile of runs on the nibbles of one word, long enough to overflow and followed by crossings of either sign,
+    // with single crossings on the word's other nibbles and on the same nibble of another word of the bank in
+    // between. A tile starts on the nibble that the previous one ended on, so that its first read after the
+    // swap meets that nibble's last update from the other set.
+    bit carry_valid;
+    int carry_layer;
+    int carry_row;
+    int carry_column;
+
+    function void send_hot_tile(int size);
+      int row;
+      int base;
+      int layer;
+      int column;
+      int sent;
+      if (carry_valid) begin
+        repeat (random_range(1, 3)) send_crossing(carry_layer, carry_row, carry_column, chance(50));
+        sent = 1;
+      end else begin
+        sent = 0;
+      end
+      if (carry_valid && chance(70)) begin
+        row = carry_row;
+        base = carry_column & ~3;
+      end else begin
+        row = random_range(0, LANE_ROWS - 1);
+        base = 4 * random_range(0, COLUMNS / 4 - 1);
+      end
+
+      while (sent < size) begin
+        int length;
+        bit sign;
+        layer = random_range(0, LAYERS - 1);
+        column = base + random_range(0, 3);
+        sign = chance(50);
+        case (random_range(0, 9))
+          0, 1, 2, 3, 4: begin
+            length = random_range(4, 14);
+            repeat (length) send_crossing(layer, row, column, chance(90) ? sign : !sign, 1'b0, hot_gap());
+            sent += length;
+          end
+          5, 6: begin
+            int other;
+            other = base + random_range(0, 3);
+            length = random_range(2, 8);
+            for (int i = 0; i < length; i++)
+              send_crossing((i % 2 == 0) ? layer : layer ^ 1, row, (i % 2 == 0) ? column : other, sign, 1'b0,
+                            hot_gap());
+            sent += length;
+          end
+          7: begin
+            send_crossing(layer, row, column ^ 16, sign, 1'b0, hot_gap());
+            send_crossing(layer, row, column ^ 4, sign, 1'b0, hot_gap());
+            send_crossing(layer, (row + 1) % LANE_ROWS, column, sign, 1'b0, hot_gap());
+            sent += 3;
+          end
+          default: begin
+            send_crossing(layer, row, column, sign, 1'b0, hot_gap());
+            sent++;
+          end
+        endcase
+      end
+
+      carry_valid = 1'b1;
+      carry_layer = layer;
+      carry_row = row;
+      carry_column = column;
+      send_crossing(layer, row, column, chance(50), 1'b1, hot_gap());
+    endfunction
+
     function void send_random_tile(int size, int hot_percent, int gap_percent);
       int hot_row;
       int hot_column;
@@ -304,6 +387,9 @@
   bit scan_running;
   int credits;
   int unsigned sat_seen;
+  bit queued_saturating [$];
+  longint sat_credit_cycles [$];
+  int sat_latency;
   int unsigned px_cycles;
   longint first_px_cycle;
   longint last_px_cycle;
@@ -343,6 +429,8 @@
       scan_running = 1'b0;
       credits = 0;
       sat_seen = 0;
+      queued_saturating.delete();
+      sat_credit_cycles.delete();
       credit_pulses = 0;
       reset_edge_before = 1'b1;
       in_reset = 1'b1;
@@ -350,11 +438,27 @@
       if (in_reset) release_cycle = cycle;
       in_reset = 1'b0;
       reset_edge_before = 1'b0;
-      if (ev_valid) void'(model.add_event(ev_data));
+      if (ev_valid) take_event();
       if (swap && swap_ready) take_swap();
     end
   end
 
+  // The queue keeps the sending order, so each credit after the first eight frees the oldest event sent
+  task automatic take_event();
+    int unsigned counted;
+    counted = model.saturations;
+    void'(model.add_event(ev_data));
+    queued_saturating.push_back(model.saturations != counted);
+  endtask
+
+  task automatic release_event();
+    if (queued_saturating.size() == 0) begin
+      error("ev_credit with no event in the queue");
+      return;
+    end
+    if (queued_saturating.pop_front()) sat_credit_cycles.push_back(cycle);
+  endtask
+
   // Credits: none during the clear, then eight in consecutive cycles
   task automatic check_credit();
     if (ev_credit !== 1'b1) begin
@@ -373,15 +477,39 @@
       end
       credit_pulses++;
       last_credit_cycle = cycle;
+    end else begin
+      release_event();
     end
   endtask
 
+  // Each saturating update pulses sat_event a fixed number of cycles after the credit of its event, the
+  // number taken from the first pulse of the run
   task automatic check_saturations();
     if (sat_event === 1'b1) begin
       sat_seen++;
-      if (sat_seen > model.saturations) error("sat_event without a saturating update");
+      if (sat_seen > model.saturations) begin
+        error("sat_event without a saturating update");
+      end else if (sat_credit_cycles.size() == 0) begin
+        error("sat_event with no saturating update in flight");
+      end else begin
+        int latency;
+        latency = int'(cycle - sat_credit_cycles.pop_front());
+        if (sat_latency < 0) begin
+          sat_latency = latency;
+          $display("NOTE sat_event %0d cycles after the credit of its event", sat_latency);
+          if (latency > SAT_LATENCY_LIMIT) error($sformatf("sat_event %0d cycles after its credit", latency));
+        end else if (latency != sat_latency) begin
+          error($sformatf("sat_event %0d cycles after the credit of its event, expected %0d", latency,
+                          sat_latency));
+        end
+      end
     end else if (sat_event !== 1'b0) begin
       error("sat_event unknown");
+    end else if (sat_credit_cycles.size() > 0 &&
+                 cycle - sat_credit_cycles[0] >= (sat_latency < 0 ? SAT_LATENCY_LIMIT : sat_latency)) begin
+      error($sformatf("no sat_event %0d cycles after the credit of a saturating update",
+                      cycle - sat_credit_cycles[0]));
+      void'(sat_credit_cycles.pop_front());
     end
   endtask
 
@@ -884,6 +1012,49 @@
     end
   endtask
 
+  // Nine crossings of one sign and then one of the other on one pixel and layer: the eighth writes -8 and the
+  // last two meet it, so each group pulses sat_event three times. Each layer, both signs, every spacing.
+  task automatic test_sat_example();
+    rule_random = 1'b1;
+    spurious_swap_percent = 0;
+    swap_wait_min = 0;
+    swap_wait_max = 4;
+    for (int spacing = 0; spacing <= 3; spacing++)
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        int k;
+        int column;
+        bit sign;
+        int unsigned pulses;
+        int unsigned updates;
+        k = random_range(0, LANE_ROWS - 1);
+        column = random_range(0, COLUMNS - 1);
+        sign = (layer + spacing) % 2 == 1;
+        pulses = sat_seen;
+        updates = model.saturations;
+        repeat (COUNT_LIMIT + 2) source.send_crossing(layer, k, column, sign, 1'b0, spacing);
+        source.send_crossing(layer, k, column, !sign, 1'b0, spacing);
+        source.send_marker();
+        wait_idle();
+        pulses = sat_seen - pulses;
+        updates = model.saturations - updates;
+        if (pulses != 3 || updates != 3)
+          error($sformatf("SATURATIONS example at spacing %0d: %0d sat_event pulses, model %0d, expected 3",
+                          spacing, pulses, updates));
+      end
+  endtask
+
+  // Hot-word tiles with swaps as early as the lane allows, then with late swaps
+  task automatic test_sat_forward();
+    rule_random = 1'b1;
+    spurious_swap_percent = 5;
+    for (int round = 0; round < 4; round++) begin
+      swap_wait_min = 0;
+      swap_wait_max = (round == 3) ? 8 : 0;
+      for (int tile = 0; tile < 6; tile++) source.send_hot_tile(random_range(80, 160));
+      wait_idle();
+    end
+  endtask
+
   // Tiles of 128 crossings spread over the rows, sent back to back
   task automatic test_workload();
     int tiles;
@@ -911,6 +1082,35 @@
     $display("FIGURE pixels_per_cycle %0.3f", real'(px_cycles * P) / real'(last_px_cycle - first_px_cycle + 1));
   endtask
 
+  // +test names one test, or several with commas between them, run in turn
+  task automatic run_tests();
+    int first;
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "random":   test_random();
+      "hazard":   test_hazard();
+      "saturate": test_saturate();
+      "swap":     test_swap();
+      "reset":    test_reset();
+      "workload": test_workload();
+      "overflow": test_overflow();
+      "overflow_forward": test_overflow_forward();
+      "overflow_random": test_overflow_random();
+      "overflow_word": test_overflow_word();
+      "sat_example": test_sat_example();
+      "sat_forward": test_sat_forward();
+      default:    error({"unknown test ", name});
+    endcase
+  endtask
+
   // Watchdog
   initial begin
     longint limit;
@@ -937,6 +1137,7 @@
     scan_running = 1'b0;
     credits = 0;
     sat_seen = 0;
+    sat_latency = -1;
     px_cycles = 0;
     first_px_cycle = -1;
     last_px_cycle = -1;
@@ -961,19 +1162,7 @@
     hold_traffic = 1'b0;
     wait_credits();
 
-    case (test_name)
-      "random":   test_random();
-      "hazard":   test_hazard();
-      "saturate": test_saturate();
-      "swap":     test_swap();
-      "reset":    test_reset();
-      "workload": test_workload();
-      "overflow": test_overflow();
-      "overflow_forward": test_overflow_forward();
-      "overflow_random": test_overflow_random();
-      "overflow_word": test_overflow_word();
-      default:    error({"unknown test ", test_name});
-    endcase
+    run_tests();
 
     $display("NOTE test %s: %0d tiles scanned, %0d saturating updates, first credit %0d cycles after the last release",
              test_name, tiles_scanned, model.saturations, credit_offset);
--- a/tb/rbc_top_tb.sv
+++ b/tb/rbc_top_tb.sv
@@ -21,7 +21,6 @@
   localparam bit [11:0] ADDRESS_TILES = 12'h010;
   localparam bit [11:0] ADDRESS_EVENTS = 12'h014;
   localparam bit [11:0] ADDRESS_SATURATIONS = 12'h018;
-  localparam bit [31:0] ID_VALUE = 32'h5242_4301;
   localparam bit [15:0] DEFAULT_RULE = 16'hFFFE;
 
   // Rules that pick out each layer, a difference, the intersection, odd parity and the union
@@ -449,6 +448,7 @@
 
   // Scoreboard
   rbc_top_model model;
+  rbc_register_model registers;
   int beat_index;
   bit [15:0] candidates [$];
   longint tiles_out;
@@ -601,7 +601,10 @@
   end
 
   always @(negedge apb_presetn) begin
-    if (started) rule_history.push_back(DEFAULT_RULE);
+    if (started) begin
+      rule_history.push_back(DEFAULT_RULE);
+      registers.reset();
+    end
     #0.001;
     if (started && apb_pready !== 1'b0) error("apb_pready still high 1 ps after apb_presetn fell");
   end
@@ -725,6 +728,7 @@
         error($sformatf("unknown read data at %h", apb_request_address));
       if (apb_request_write && apb_request_address[11:2] == ADDRESS_RULE[11:2])
         rule_history.push_back(apb_request_data[15:0]);
+      if (apb_request_write) void'(registers.write(apb_request_address, apb_request_data));
       if (!apb_request_write && apb_request_address[11:2] == ADDRESS_STATUS[11:2] && apb_response_data[0] &&
           !apb_response_data[1] && history_at_start > confirmed_rule)
         confirmed_rule = history_at_start;
@@ -751,13 +755,15 @@
     done = apb_response_done;
   endtask
 
-  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
+  // pslverr as the register model gives it
+  task automatic apb_write(bit [11:0] address, bit [31:0] data);
     bit [31:0] read_data;
     bit slave_error;
     bit done;
     apb_access(1'b1, address, data, read_data, slave_error, done);
     if (!done) error($sformatf("APB write to %h did not complete", address));
-    else if (slave_error !== expect_error) error($sformatf("APB write to %h: pslverr %b", address, slave_error));
+    else if (slave_error !== register_error(1'b1, address))
+      error($sformatf("APB write to %h: pslverr %b", address, slave_error));
   endtask
 
   task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0,
@@ -860,7 +866,7 @@
     bit slave_error;
     bit done;
     apb_access(1'b0, ADDRESS_ID, '0, data, slave_error, done, 1'b1);
-    if (!done || data !== ID_VALUE || slave_error !== 1'b0)
+    if (!done || data !== BLOCK_ID || slave_error !== 1'b0)
       error($sformatf("read of ID in the first pclk cycle after release: done %b data %h pslverr %b", done, data,
                       slave_error));
   endtask
@@ -895,6 +901,35 @@
     error("STATUS.CORE_READY not set");
   endtask
 
+  // Every register against the models once the core holds the rule: ID, CTRL with no clear pending, RULE,
+  // STATUS at rest and the counters
+  task automatic check_registers(string what);
+    wait_rule_taken();
+    apb_expect(ADDRESS_ID, registers.read(ADDRESS_ID), {"ID ", what});
+    apb_expect(ADDRESS_CTRL, registers.read(ADDRESS_CTRL), {"CTRL ", what});
+    apb_expect(ADDRESS_RULE, registers.read(ADDRESS_RULE), {"RULE ", what});
+    apb_expect(ADDRESS_STATUS, 32'h1, {"STATUS ", what});
+    check_counters();
+  endtask
+
+  // One access made in the first pclk cycle after a reset is released
+  task automatic first_cycle_access(bit write, bit [11:0] address, bit [31:0] value, string what);
+    bit [31:0] data;
+    bit slave_error;
+    bit done;
+    bit [31:0] expected;
+    expected = registers.read(address);
+    apb_access(write, address, value, data, slave_error, done, 1'b1);
+    if (!done)
+      error($sformatf("%s of %h in the first pclk cycle after %s did not complete", write ? "write" : "read",
+                      address, what));
+    else if (write && slave_error !== register_error(1'b1, address))
+      error($sformatf("write of %h in the first pclk cycle after %s: pslverr %b", address, what, slave_error));
+    else if (!write && (slave_error !== register_error(1'b0, address) || data !== expected))
+      error($sformatf("read of %h in the first pclk cycle after %s: %h pslverr %b, expected %h", address, what,
+                      data, slave_error, expected));
+  endtask
+
   // Tests
 
   task automatic test_workload(bit dense = 1'b0);
@@ -1443,7 +1478,7 @@
     source.skip_percent = 10;
     offer_percent = 100;
 
-    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
+    apb_expect(ADDRESS_ID, BLOCK_ID, "ID");
     apb_expect(ADDRESS_CTRL, 32'h0, "CTRL at reset");
     apb_expect(ADDRESS_RULE, {16'h0, DEFAULT_RULE}, "RULE at reset");
     apb_expect(ADDRESS_STATUS, 32'h1, "STATUS at rest");
@@ -1452,17 +1487,17 @@
     apb_expect(ADDRESS_SATURATIONS, 32'h0, "SATURATIONS at reset");
 
     // the low address bits are ignored
-    apb_expect(ADDRESS_ID | 12'h3, ID_VALUE, "ID at offset 3");
+    apb_expect(ADDRESS_ID | 12'h3, BLOCK_ID, "ID at offset 3");
     apb_expect(ADDRESS_RULE | 12'h1, {16'h0, DEFAULT_RULE}, "RULE at offset 9");
 
     // unmapped addresses: read 0, write nothing, pslverr
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], data, 1'b1);
       if (data !== 32'h0) error($sformatf("unmapped %h reads %h", unmapped[i], data));
-      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
+      apb_write(unmapped[i], 32'hFFFF_FFFF);
     end
 
-    // read-only registers ignore writes, RW registers keep only their bits
+    // read-only registers ignore writes, which complete with pslverr, and RW registers keep only their bits
     apb_write(ADDRESS_ID, 32'h0);
     apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     apb_write(ADDRESS_TILES, 32'h1234_5678);
@@ -1470,7 +1505,7 @@
     apb_write(ADDRESS_SATURATIONS, 32'hFFFF_FFFF);
     apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
     apb_write(ADDRESS_RULE, 32'hFFFF_1234);
-    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
+    apb_expect(ADDRESS_ID, BLOCK_ID, "ID after a write");
     apb_expect(ADDRESS_CTRL, 32'h0, "CTRL after writing bits other than CLEAR");
     apb_expect(ADDRESS_RULE, 32'h0000_1234, "RULE after writing all upper bits");
     wait_rule_taken();
@@ -1548,6 +1583,168 @@
     check_counters();
   endtask
 
+  // Writes to the read-only registers, at each address and with its low bits, complete with pslverr and change
+  // no register, neither at rest nor while tiles run. RW writes and unmapped accesses, including the
+  // addresses that alias CTRL and RULE in their upper bits, keep their responses.
+  task automatic test_ro_writes();
+    bit [31:0] data;
+    bit [11:0] read_only [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_TILES, ADDRESS_EVENTS, ADDRESS_SATURATIONS};
+    bit [11:0] unmapped [$] = '{12'h01C, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h038, 12'h044, 12'h088, 12'h104,
+                                12'h208, 12'h404, 12'h808, 12'hFFC, 12'h3FF};
+    ready_mode = READY_HIGH;
+    source.skip_percent = 10;
+    offer_percent = 100;
+
+    // a write of all ones to ID, then RULE
+    apb_write(ADDRESS_ID, 32'hFFFF_FFFF);
+    apb_expect(ADDRESS_ID, BLOCK_ID, "ID after a write of all ones");
+    apb_write(ADDRESS_RULE, 32'h0000_00FF);
+    apb_expect(ADDRESS_RULE, 32'h0000_00FF, "RULE after a write of 0xFF");
+
+    // counters and RULE away from their reset values, so that a write that lands shows
+    write_rule(16'h0A0A);
+    for (int tile = 0; tile < 3; tile++) source.push_random_tile(random_range(50, 200), 30);
+    source.push_flagged_tile(P);
+    wait_drained();
+    check_registers("before the writes");
+    $display("NOTE TILES %0d EVENTS %0d SATURATIONS %0d before the writes", tiles_out, model.events,
+             model.saturations);
+
+    foreach (read_only[i]) begin
+      bit [31:0] values [4];
+      values = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0006, random_word()};
+      foreach (values[v]) begin
+        apb_write(read_only[i] | 12'(v), values[v]);
+        apb_expect(ADDRESS_CTRL, 32'h0, $sformatf("CTRL after a write of %h to %h", values[v], read_only[i]));
+        apb_expect(ADDRESS_STATUS, 32'h1, $sformatf("STATUS after a write of %h to %h", values[v], read_only[i]));
+      end
+      check_registers($sformatf("after writes to %h", read_only[i]));
+    end
+
+    // the same while tiles run
+    for (int tile = 0; tile < 4; tile++) source.push_random_tile(random_range(100, 300), 30);
+    source.flush_beat();
+    while (source.beats.size() > 0) begin
+      apb_write(read_only[random_range(0, 4)], random_word());
+      pclocks(random_range(0, 3));
+    end
+    wait_drained();
+    check_registers("after writes while tiles ran");
+
+    // RW registers keep their bits and answer without pslverr
+    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
+    apb_write(ADDRESS_RULE | 12'h2, 32'hABCD_8421);
+    apb_expect(ADDRESS_RULE, 32'h0000_8421, "RULE after a write with upper bits");
+    check_registers("after RW writes");
+
+    // unmapped addresses read 0 and write nothing, both with pslverr
+    foreach (unmapped[i]) begin
+      apb_read(unmapped[i], data, 1'b1);
+      if (data !== 32'h0) error($sformatf("unmapped %h reads %h", unmapped[i], data));
+      apb_write(unmapped[i], (i % 2 == 0) ? 32'h0000_0001 : random_word());
+    end
+    check_registers("after unmapped accesses");
+
+    // CTRL.CLEAR still clears the counters
+    apb_write(ADDRESS_CTRL, 32'h1);
+    for (int i = 0; i < 20; i++) begin
+      apb_read(ADDRESS_CTRL, data);
+      if (data == 32'h0) break;
+      if (i == 19) error("CTRL.CLEAR still pending after 20 reads");
+    end
+    model.clear_counters();
+    tiles_out = 0;
+    check_registers("after CTRL.CLEAR");
+  endtask
+
+  // After each reset, apb_presetn, rst_n and both, a write to a read-only register, a RULE write, a CTRL write
+  // and a read, each made in the first pclk cycle after the release. Counters and RULE are away from their
+  // reset values at the reset.
+  task automatic test_first_access();
+    bit [11:0] read_only [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_TILES, ADDRESS_EVENTS, ADDRESS_SATURATIONS};
+    ready_mode = READY_HIGH;
+    source.skip_percent = 10;
+    offer_percent = 100;
+    for (int kind = 0; kind < 3; kind++)
+      for (int access = 0; access < 4; access++) begin
+        string what;
+        bit clear;
+        clear = (kind + access) % 2 == 0;
+        write_rule(16'(random_word()) | 16'h0001);
+        source.push_layered_tile(random_range(8, 20));
+        source.flush_beat();
+        wait_drained();
+        check_counters();
+        #(real'(random_range(0, 9999)) / 1000.0);
+        case (kind)
+          0: begin
+            apb_reset();
+            what = "apb_presetn";
+          end
+          1: begin
+            core_reset();
+            what = "rst_n";
+          end
+          default: begin
+            both_reset();
+            what = "both resets";
+          end
+        endcase
+        case (access)
+          0: first_cycle_access(1'b1, read_only[random_range(0, 4)], random_word(), what);
+          1: first_cycle_access(1'b1, ADDRESS_RULE, {16'(random_word()), 16'(random_word()) | 16'h0001}, what);
+          2: first_cycle_access(1'b1, ADDRESS_CTRL, 32'hFFFF_FFFE | 32'(clear), what);
+          default: first_cycle_access(1'b0, (kind == 1) ? ADDRESS_RULE : ADDRESS_ID, '0, what);
+        endcase
+        wait_core_ready();
+        if (access == 2 && clear) begin
+          bit [31:0] data;
+          for (int i = 0; i < 20; i++) begin
+            apb_read(ADDRESS_CTRL, data);
+            if (data == 32'h0) break;
+          end
+          model.clear_counters();
+          tiles_out = 0;
+        end
+        check_registers({"after an access in the first cycle after ", what});
+        source.push_layered_tile(random_range(8, 20));
+        source.flush_beat();
+        wait_drained();
+        check_counters();
+      end
+  endtask
+
+  // +test names one test, or several with commas between them, run in turn
+  task automatic run_tests();
+    int first;
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":  test_workload();
+      "dense":     test_workload(1'b1);
+      "overflow":  test_overflow();
+      "directed":  test_directed();
+      "random":    test_random();
+      "stalls":    test_stalls();
+      "rate":      test_rate();
+      "rst_core":  test_rst_core();
+      "rst_apb":   test_rst_apb();
+      "rst_both":  test_rst_both();
+      "rule":      test_rule();
+      "regs":      test_regs();
+      "ro_writes": test_ro_writes();
+      "first_access": test_first_access();
+      default:     error({"unknown test ", name});
+    endcase
+  endtask
+
   // Watchdog
   initial begin
     longint limit;
@@ -1568,6 +1765,7 @@
     if (random_state == 0) random_state = 1;
     pclk_phase_ns = real'(random_word() % 10000) / 1000.0;
     model = new();
+    registers = new();
     source = new(seed);
     errors = 0;
     cycle = 0;
@@ -1620,21 +1818,7 @@
     $display("NOTE test %s, seed %0d, pclk phase %0.3f ns, ev_ready %0d cycles after the release", test_name, seed,
              pclk_phase_ns, ready_latency);
 
-    case (test_name)
-      "workload":  test_workload();
-      "dense":     test_workload(1'b1);
-      "overflow":  test_overflow();
-      "directed":  test_directed();
-      "random":    test_random();
-      "stalls":    test_stalls();
-      "rate":      test_rate();
-      "rst_core":  test_rst_core();
-      "rst_apb":   test_rst_apb();
-      "rst_both":  test_rst_both();
-      "rule":      test_rule();
-      "regs":      test_regs();
-      default:     error({"unknown test ", test_name});
-    endcase
+    run_tests();
 
     $display("NOTE %0d beats taken, %0d tiles closed, %0d bitmap beats, %0d saturating updates", beats_taken,
              model.tiles_closed, bm_beats, model.saturations);
