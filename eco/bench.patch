--- a/tb/rbc_lane_tb.sv
+++ b/tb/rbc_lane_tb.sv
@@ -12,6 +12,11 @@
   localparam int CREDIT_SLACK = 12;
   localparam int LATENCY_LIMIT = 64;
   localparam int SAT_SETTLE_CYCLES = 32;
+  localparam int QUIET_CYCLES = 200;
+
+  // Rules that pick out each layer, a difference, the intersection, odd parity and the union
+  localparam bit [15:0] LAYER_RULES [8] = '{16'hAAAA, 16'hCCCC, 16'hF0F0, 16'hFF00, 16'h0A0A, 16'h8000, 16'h6996,
+                                            16'hFFFE};
 
   logic           clk;
   logic           rst_n;
@@ -148,6 +153,115 @@
       send_crossing(layer, local_row, last, 1'b1, 1'b0, gap);
     endfunction
 
+    // Eight crossings of one sign on one nibble, the last of which overflows it, then more of alternating sign,
+    // starting with the same one
+    function void send_overflow(int layer, int local_row, int column, bit sign, int after, int gap = 0);
+      repeat (COUNT_LIMIT + 1) send_crossing(layer, local_row, column, sign, 1'b0, gap);
+      for (int i = 0; i < after; i++) send_crossing(layer, local_row, column, sign ^ (i % 2 == 1), 1'b0, gap);
+    endfunction
+
+    // +8 on one layer over two pixels, +7 on the first, inside the columns given
+    function void send_eight(int layer, int local_row, int first, int last);
+      int column;
+      column = random_range(first, last - 1);
+      repeat (COUNT_LIMIT) send_crossing(layer, local_row, column, 1'b0);
+      send_crossing(layer, local_row, random_range(column + 1, last), 1'b0);
+    endfunction
+
+    // A row whose layer overflows at the column, with +8 of that layer either before it or just after it, so
+    // that the winding count is 0 at the overflow or after it and only the overflow covers the rest of the row
+    function void send_overflow_row(int layer, int local_row, int column, bit sign);
+      bit leading;
+      leading = (column >= COLUMNS - 2) || (column >= 2 && chance(50));
+      if (leading) send_eight(layer, local_row, 0, column - 1);
+      send_overflow(layer, local_row, column, sign, random_range(1, 4), random_range(0, 1));
+      if (!leading) begin
+        int last;
+        last = column + 1 + random_range(1, 4);
+        send_eight(layer, local_row, column + 1, last < COLUMNS ? last : COLUMNS - 1);
+      end
+      for (int other = 0; other < LAYERS; other++)
+        if (other != layer && chance(50)) send_span(other, local_row);
+    endfunction
+
+    // A row whose layer overflows at the column after +7 and +1 earlier in the row, so that its winding count is
+    // 0 from the column on and the layer covers those pixels because of the -8 alone. At column 0 or 1 the +7
+    // goes to the other of the two and the +1 to column 2, which leaves the count at 0 from column 2 on.
+    function void send_word_overflow_row(int layer, int local_row, int column, bit sign);
+      int seven;
+      int one;
+      bit early;
+      if (column < 2) begin
+        seven = 1 - column;
+        one = 2;
+      end else begin
+        seven = chance(50) ? column - 1 : random_range(0, column - 1);
+        do one = random_range(0, column - 1);
+        while (one == seven);
+        if (chance(50)) begin
+          int swapped;
+          swapped = one;
+          one = seven;
+          seven = swapped;
+        end
+      end
+
+      early = chance(50);
+      if (early) send_overflow(layer, local_row, column, sign, random_range(1, 3), random_range(0, 1));
+      repeat (COUNT_LIMIT) send_crossing(layer, local_row, seven, 1'b0);
+      send_crossing(layer, local_row, one, 1'b0);
+      if (!early) send_overflow(layer, local_row, column, sign, random_range(1, 3), random_range(0, 1));
+
+      for (int other = 0; other < LAYERS; other++)
+        if (other != layer && chance(50)) send_span(other, local_row);
+    endfunction
+
+    // A row with a span of the layer that ends before the last column, and nothing else
+    function void send_clean_row(int layer, int local_row);
+      int first;
+      bit sign;
+      first = random_range(0, COLUMNS - 16);
+      sign = chance(50);
+      send_crossing(layer, local_row, first, sign);
+      send_crossing(layer, local_row, random_range(first + 1, COLUMNS - 2), !sign);
+    endfunction
+
+    // Random tile in which some pixels take runs of mostly one sign, long enough to overflow
+    function void send_overflow_tile(int size, int gap_percent);
+      int sent;
+      sent = 0;
+      while (sent < size) begin
+        int gap;
+        gap = chance(gap_percent) ? random_range(1, 4) : 0;
+        if (chance(10)) begin
+          int layer;
+          int local_row;
+          int column;
+          int length;
+          bit sign;
+          layer = random_range(0, LAYERS - 1);
+          local_row = random_range(0, LANE_ROWS - 1);
+          column = random_range(0, COLUMNS - 1);
+          length = random_range(6, 12);
+          sign = chance(50);
+          repeat (length) send_crossing(layer, local_row, column, chance(85) ? sign : !sign, 1'b0, gap);
+          sent += length;
+        end else begin
+          send_crossing(random_range(0, LAYERS - 1), random_range(0, LANE_ROWS - 1), random_range(0, COLUMNS - 1),
+                        chance(50), 1'b0, gap);
+          sent++;
+        end
+      end
+      send_marker(chance(gap_percent) ? random_range(1, 6) : 0);
+    endfunction
+
+    // Every row overflows on one layer within its first chunk
+    function void send_flagged_tile(int pixels_per_cycle);
+      for (int k = 0; k < LANE_ROWS; k++)
+        send_overflow(random_range(0, LAYERS - 1), k, random_range(0, pixels_per_cycle - 1), chance(50), 1);
+      send_marker();
+    endfunction
+
     function void send_random_tile(int size, int hot_percent, int gap_percent);
       int hot_row;
       int hot_column;
@@ -528,7 +642,7 @@
     wait_idle();
   endtask
 
-  // Counts pushed past both limits and brought back
+  // Counts pushed past both limits, where they overflow, and updated in both directions after
   task automatic test_saturate();
     rule_random = 1'b1;
     swap_wait_min = 0;
@@ -604,6 +718,172 @@
     end
   endtask
 
+  // Overflow at the first and last column, at both ends and in the middle of a chunk, on each layer, in both
+  // directions. Rows that overflow alternate with rows that do not, and each tile is followed by one whose same
+  // rows hold a span of the same layer alone. Both are scanned under each of the named rules.
+  task automatic test_overflow();
+    int columns [5];
+    columns = '{0, P - 1, P, 2 * P + P / 2, COLUMNS - 1};
+    rule_random = 1'b0;
+    spurious_swap_percent = 0;
+    swap_wait_min = 0;
+    swap_wait_max = 4;
+    foreach (LAYER_RULES[r]) begin
+      rule_value = LAYER_RULES[r];
+      for (int set = 0; set < 3; set++) begin
+        int layers [LANE_ROWS];
+        for (int k = 0; k < LANE_ROWS; k++) begin
+          int place;
+          place = 8 * set + k / 2;
+          layers[k] = place % LAYERS;
+          if (k % 2 == set % 2)
+            source.send_overflow_row(layers[k], k, columns[(place / LAYERS) % 5], (place + r) % 2 == 1);
+          else if (source.chance(50))
+            source.send_span(source.random_range(0, LAYERS - 1), k);
+        end
+        source.send_marker();
+        for (int k = 0; k < LANE_ROWS; k++) source.send_clean_row(layers[k], k);
+        source.send_marker();
+      end
+      wait_idle();
+    end
+  endtask
+
+  // One nibble updated at spacings of 0 to 3 cycles, so that each update takes the count before it from the
+  // write register, from the register behind it, or from the macro. Each tile starts with the lane idle.
+  task automatic test_overflow_forward();
+    bit [15:0] rules [5] = '{16'hAAAA, 16'hCCCC, 16'hF0F0, 16'hFF00, 16'h6996};
+    rule_random = 1'b0;
+    spurious_swap_percent = 0;
+    swap_wait_min = 0;
+    swap_wait_max = 0;
+    foreach (rules[r]) begin
+      rule_value = rules[r];
+      for (int spacing = 0; spacing <= 3; spacing++) begin
+        int base;
+        base = random_range(0, LANE_ROWS - 6);
+        for (int kind = 0; kind < 5; kind++) forward_chain(kind, base + kind, spacing);
+        source.send_marker(QUIET_CYCLES);
+      end
+      wait_idle();
+    end
+  endtask
+
+  task automatic forward_chain(int kind, int k, int spacing);
+    int layer;
+    int column;
+    bit sign;
+    layer = random_range(0, LAYERS - 1);
+    column = random_range(0, COLUMNS - 8);
+    sign = chance(50);
+    case (kind)
+      // saturate and keep going, every update at the spacing
+      0, 1: begin
+        sign = (kind == 1);
+        source.send_overflow(layer, k, column, sign, 6, spacing);
+        cancel(layer, k, column);
+      end
+      // the count reaches the limit and overflows at the spacing, from a settled start
+      2: begin
+        repeat (COUNT_LIMIT - 1) source.send_crossing(layer, k, column, sign, 1'b0, 3);
+        repeat (3) source.send_crossing(layer, k, column, sign, 1'b0, spacing);
+        source.send_crossing(layer, k, column, !sign, 1'b0, spacing);
+        cancel(layer, k, column);
+      end
+      // two nibbles of one word in turn, both overflowing, in opposite directions
+      3: begin
+        int other;
+        other = layer ^ 1;
+        repeat (COUNT_LIMIT) source.send_crossing(layer, k, column, sign);
+        repeat (COUNT_LIMIT) source.send_crossing(other, k, column, !sign);
+        for (int i = 0; i < 6; i++)
+          source.send_crossing((i % 2 == 0) ? layer : other, k, column, sign ^ (i % 2 == 1) ^ (i >= 4), 1'b0,
+                               spacing);
+        cancel(layer, k, column);
+        cancel(other, k, column);
+      end
+      // an overflowed nibble followed by its word's neighbour and the same column one row down, which must
+      // not take its -8
+      default: begin
+        int neighbour;
+        neighbour = layer ^ 2;
+        source.send_overflow(layer, k, column, sign, 0, spacing);
+        source.send_crossing(neighbour, k, column, 1'b0, 1'b0, spacing);
+        source.send_crossing(layer, (k + 1) % LANE_ROWS, column, 1'b0, 1'b0, spacing);
+        source.send_crossing(layer, k, column, !sign, 1'b0, spacing);
+        source.send_crossing(neighbour, k, column + 5, 1'b1);
+        source.send_crossing(layer, (k + 1) % LANE_ROWS, column + 7, 1'b1);
+        cancel(layer, k, column);
+      end
+    endcase
+  endtask
+
+  // +8 after the column, which brings the winding count back to 0 past a -8
+  task automatic cancel(int layer, int k, int column);
+    source.send_eight(layer, k, column + 1, COLUMNS - 1);
+  endtask
+
+  // A -8 at each place of a word, in each word of the first, a middle and the last chunk, on each layer. The
+  // winding count is 0 from the -8 on, so only the overflow covers the rest of the row, and each tile holds one
+  // layer's overflows under the rule that shows that layer alone.
+  task automatic test_overflow_word();
+    rule_random = 1'b0;
+    spurious_swap_percent = 0;
+    swap_wait_min = 0;
+    swap_wait_max = 4;
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      rule_value = LAYER_RULES[layer];
+      for (int place = 0; place < 3; place++) begin
+        int chunk;
+        case (place)
+          0: chunk = 0;
+          1: chunk = random_range(1, COLUMNS / P - 2);
+          default: chunk = COLUMNS / P - 1;
+        endcase
+        for (int k = 0; k < LANE_ROWS; k++)
+          source.send_word_overflow_row(layer, k, P * chunk + 4 * ((k / 4) % (P / 4)) + k % 4,
+                                        (k + k / 4 + place) % 2 == 1);
+        source.send_marker();
+      end
+      wait_idle();
+    end
+  endtask
+
+  // Random tiles with overflowing runs under random rules and swap timing, then lane resets at random points of
+  // the scan of a tile whose every row overflows in its first chunk, while the next such tile accumulates. The
+  // tiles after each reset are mostly empty and scanned under the union rule, so any coverage left over from
+  // the reset shows.
+  task automatic test_overflow_random();
+    rule_random = 1'b1;
+    spurious_swap_percent = 10;
+    swap_wait_min = 0;
+    swap_wait_max = 12;
+    for (int round = 0; round < 4; round++) begin
+      for (int tile = 0; tile < 6; tile++)
+        source.send_overflow_tile(random_range(40, 240), (round % 2 == 0) ? 20 : 0);
+      wait_idle();
+    end
+
+    for (int round = 0; round < 6; round++) begin
+      rule_random = 1'b0;
+      rule_value = 16'hFFFE;
+      source.send_flagged_tile(P);
+      source.send_flagged_tile(P);
+      while (px_valid !== 1'b1) @(posedge clk);
+      cycles(random_range(0, SCAN_CYCLES - 2));
+      lane_reset(random_range(1, 3));
+      wait_credits();
+      for (int tile = 0; tile < 2; tile++) begin
+        for (int k = 1; k < LANE_ROWS; k += 3) source.send_clean_row(random_range(0, LAYERS - 1), k);
+        source.send_marker();
+      end
+      wait_idle();
+      rule_random = 1'b1;
+      for (int tile = 0; tile < 2; tile++) source.send_overflow_tile(random_range(40, 160), 10);
+      wait_idle();
+    end
+  endtask
+
   // Tiles of 128 crossings spread over the rows, sent back to back
   task automatic test_workload();
     int tiles;
@@ -688,6 +968,10 @@
       "swap":     test_swap();
       "reset":    test_reset();
       "workload": test_workload();
+      "overflow": test_overflow();
+      "overflow_forward": test_overflow_forward();
+      "overflow_random": test_overflow_random();
+      "overflow_word": test_overflow_word();
       default:    error({"unknown test ", test_name});
     endcase
 
--- a/tb/rbc_top_tb.sv
+++ b/tb/rbc_top_tb.sv
@@ -24,6 +24,10 @@
   localparam bit [31:0] ID_VALUE = 32'h5242_4301;
   localparam bit [15:0] DEFAULT_RULE = 16'hFFFE;
 
+  // Rules that pick out each layer, a difference, the intersection, odd parity and the union
+  localparam bit [15:0] LAYER_RULES [8] = '{16'hAAAA, 16'hCCCC, 16'hF0F0, 16'hFF00, 16'h0A0A, 16'h8000, 16'h6996,
+                                            16'hFFFE};
+
   logic           clk;
   logic           rst_n;
   logic           ev_valid;
@@ -294,19 +298,120 @@
         end
     endfunction
 
-    // One pixel per lane held at +7, so that all but the first seven crossings of each saturate
-    function void push_saturating_tile(int count);
-      int column;
-      column = random_range(0, COLUMNS - 1);
-      for (int b = 0; b < count; b++) begin
+    // Dense workload tile: 128 crossings a lane as in the workload tile, but three rows in four take nine of one
+    // sign on one pixel, which overflows at the eighth, and the fourth row takes five of alternating sign. A row's
+    // crossings come in consecutive beats, or in turn with the lane's other rows.
+    function void push_dense_tile(bit back_to_back);
+      slot_t rows [LANE_ROWS][$];
+      slot_t order [LANES][$];
+      slot_t last;
+      for (int lane = 0; lane < LANES; lane++) begin
+        for (int k = 0; k < LANE_ROWS; k++) begin
+          int row;
+          int layer;
+          int column;
+          bit sign;
+          row = LANES * k + lane;
+          layer = random_range(0, LAYERS - 1);
+          column = random_range(0, COLUMNS - 1);
+          sign = chance(50);
+          rows[k].delete();
+          if (k % 4 != 3)
+            repeat (COUNT_LIMIT + 2) rows[k].push_back(make_slot(1'b0, 1'b1, sign, layer, row, column));
+          else
+            for (int i = 0; i < 5; i++)
+              rows[k].push_back(make_slot(1'b0, 1'b1, i % 2 == 1, layer, row, random_range(0, COLUMNS - 1)));
+        end
+        if (back_to_back)
+          for (int k = 0; k < LANE_ROWS; k++)
+            for (int i = 0; i < rows[k].size(); i++) order[lane].push_back(rows[k][i]);
+        else
+          for (int i = 0; i < COUNT_LIMIT + 2; i++)
+            for (int k = 0; k < LANE_ROWS; k++)
+              if (i < rows[k].size()) order[lane].push_back(rows[k][i]);
+      end
+      last = order[LANES - 1].pop_back();
+      last.end_of_tile = 1'b1;
+      order[LANES - 1].push_back(last);
+      for (int b = 0; b < order[0].size(); b++) begin
         bit [127:0] beat;
-        for (int lane = 0; lane < LANES; lane++) beat[32 * lane +: 32] = make_slot(1'b0, 1'b1, 1'b0, 0, lane, column);
+        for (int lane = 0; lane < LANES; lane++) beat[32 * lane +: 32] = order[lane][b];
         beats.push_back(beat);
       end
+    endfunction
+
+    // +8 on one layer over two pixels, +7 on the first, inside the columns given
+    function void push_eight(int layer, int row, int first, int last);
+      int column;
+      column = random_range(first, last - 1);
+      repeat (COUNT_LIMIT) push_crossing(layer, row, column, 1'b0);
+      push_crossing(layer, row, random_range(column + 1, last), 1'b0);
+    endfunction
+
+    // A row whose layer overflows at the column, with +8 of that layer either before it or just after it, so
+    // that the winding count is 0 at the overflow or after it and only the overflow covers the rest of the row.
+    // The overflowed count then takes updates of both signs.
+    function void push_overflow_row(int layer, int row, int column, bit sign);
+      int after;
+      bit leading;
+      after = random_range(1, 4);
+      leading = (column >= COLUMNS - 2) || (column >= 2 && chance(50));
+      if (leading) push_eight(layer, row, 0, column - 1);
+      repeat (COUNT_LIMIT + 1) push_crossing(layer, row, column, sign);
+      for (int i = 0; i < after; i++) push_crossing(layer, row, column, sign ^ (i % 2 == 1));
+      if (!leading) begin
+        int last;
+        last = column + 1 + random_range(1, 4);
+        push_eight(layer, row, column + 1, last < COLUMNS ? last : COLUMNS - 1);
+      end
+    endfunction
+
+    // A row with a span of the layer that ends before the last column
+    function void push_clean_row(int layer, int row);
+      int first;
+      bit sign;
+      first = random_range(0, COLUMNS - 16);
+      sign = chance(50);
+      push_crossing(layer, row, first, sign);
+      push_crossing(layer, row, random_range(first + 1, COLUMNS - 2), !sign);
+    endfunction
+
+    // Every row overflows on one layer within its first chunk
+    function void push_flagged_tile(int pixels_per_cycle);
+      for (int row = 0; row < ROWS; row++) begin
+        int layer;
+        int column;
+        bit sign;
+        layer = random_range(0, LAYERS - 1);
+        column = random_range(0, pixels_per_cycle - 1);
+        sign = chance(50);
+        repeat (COUNT_LIMIT + 1) push_crossing(layer, row, column, sign);
+        push_crossing(layer, row, column, !sign);
+      end
       push_marker();
       flush_beat();
     endfunction
 
+    // Every count of the tile overflows once, from eight crossings of one sign in consecutive beats. Each beat
+    // holds one slot for each lane, so that the lanes take a beat per cycle.
+    function void push_overflowed_tile();
+      for (int k = 0; k < LANE_ROWS; k++)
+        for (int column = 0; column < COLUMNS; column++)
+          for (int layer = 0; layer < LAYERS; layer++) begin
+            bit [LANES-1:0] signs;
+            signs = LANES'(random_word());
+            for (int i = 0; i <= COUNT_LIMIT; i++) begin
+              bit [127:0] beat;
+              bit last;
+              last = k == LANE_ROWS - 1 && column == COLUMNS - 1 && layer == LAYERS - 1 && i == COUNT_LIMIT;
+              for (int lane = 0; lane < LANES; lane++)
+                beat[32 * lane +: 32] = make_slot(last && lane == LANES - 1, 1'b1, signs[lane], layer,
+                                                  LANES * k + lane, column);
+              beats.push_back(beat);
+            end
+          end
+    endfunction
+
     // Rate tile: beats to lanes 0,0,1,1 and 2,2,3,3 in turn, or to random rows
     function void push_rate_tile(int count, bit random_rows);
       for (int b = 0; b < count; b++) begin
@@ -792,14 +897,17 @@
 
   // Tests
 
-  task automatic test_workload();
+  task automatic test_workload(bit dense = 1'b0);
     int tiles;
     real pixels_per_cycle;
     real end_to_end;
     tiles = 32;
     ready_mode = READY_HIGH;
     offer_percent = 100;
-    for (int tile = 0; tile < tiles; tile++) source.push_workload_tile();
+    for (int tile = 0; tile < tiles; tile++) begin
+      if (dense) source.push_dense_tile(tile % 2 == 0);
+      else source.push_workload_tile();
+    end
     wait_drained();
     if (tiles_out != tiles) error($sformatf("%0d tiles out, expected %0d", tiles_out, tiles));
     pixels_per_cycle = 64.0 * real'(bm_beats) / real'(last_bm_cycle - first_bm_cycle + 1);
@@ -869,7 +977,7 @@
     source.flush_beat();
     wait_drained();
 
-    // +7, +1, -1 gives +6; -7, -1, +1 gives -6; a valid slot with neither flag does nothing
+    // +7, +1, -1 and -7, -1, +1 each overflow and stay at -8; a valid slot with neither flag does nothing
     repeat (7) source.push_crossing(1, 10, 30, 1'b0);
     source.push_crossing(1, 10, 30, 1'b0);
     source.push_idle_slot();
@@ -1034,6 +1142,81 @@
     check_counters();
   endtask
 
+  // Overflow at the first and last column, at both ends and in the middle of a chunk, on each layer and in
+  // both directions, in every lane. Rows that overflow alternate with rows that do not, and each tile is followed
+  // by one whose same rows hold a span of the same layer alone. Both are sent under each of the named rules.
+  task automatic test_overflow();
+    int columns [5];
+    columns = '{0, P - 1, P, 2 * P + P / 2, COLUMNS - 1};
+    ready_mode = READY_HIGH;
+    offer_percent = 100;
+    source.skip_percent = 10;
+    foreach (LAYER_RULES[r]) begin
+      write_rule(LAYER_RULES[r]);
+      for (int set = 0; set < 2; set++) begin
+        int layers [ROWS];
+        for (int row = 0; row < ROWS; row++) begin
+          int place;
+          place = (row + 7 * set + 3 * r) % 20;
+          layers[row] = place % LAYERS;
+          if ((row / LANES) % 2 == set)
+            source.push_overflow_row(layers[row], row, columns[place / LAYERS], (place + r + set) % 2 == 1);
+        end
+        source.push_marker();
+        for (int row = 0; row < ROWS; row++) source.push_clean_row(layers[row], row);
+        source.push_marker();
+      end
+      source.flush_beat();
+      wait_drained();
+      check_counters();
+    end
+    overflow_core_resets();
+  endtask
+
+  // Core resets while the lanes scan a tile whose every row overflows in its first chunk, with the next such
+  // tile behind it. The resets are spread over the scan, whose place is found from one tile sent alone: its
+  // first bitmap beat leaves once the scan has written its last word. The tiles after a reset are mostly empty
+  // and sent under the union rule, so any coverage left over from the reset shows.
+  task automatic overflow_core_resets();
+    longint target;
+    longint bitmap_before;
+    int taken_to_bitmap;
+    write_rule(DEFAULT_RULE);
+    source.skip_percent = 0;
+
+    source.push_flagged_tile(P);
+    target = beats_taken + source.beats.size();
+    bitmap_before = bm_beats;
+    while (beats_taken < target) @(posedge clk);
+    target = cycle;
+    while (bm_beats == bitmap_before) @(posedge clk);
+    taken_to_bitmap = int'(cycle - target);
+    $display("NOTE first bitmap beat %0d cycles after the last event beat of a tile sent alone", taken_to_bitmap);
+    wait_drained();
+    check_counters();
+
+    for (int round = 0; round < 8; round++) begin
+      int delay;
+      delay = taken_to_bitmap - 2048 / P - 4 + round * (2048 / P) / 8 + random_range(0, 2048 / P / 8 - 1);
+      if (delay < 1) delay = 1;
+      source.push_flagged_tile(P);
+      target = beats_taken + source.beats.size();
+      source.push_flagged_tile(P);
+      while (beats_taken < target) @(posedge clk);
+      clocks(delay);
+      #(real'(random_range(0, 999)) / 1000.0 * period_ns);
+      core_reset();
+      $display("NOTE core reset %0d cycles after the last event beat of the scanned tile", delay);
+      for (int tile = 0; tile < 2; tile++) begin
+        for (int row = 1 + tile; row < ROWS; row += 5) source.push_clean_row(random_range(0, LAYERS - 1), row);
+        source.push_marker();
+      end
+      source.flush_beat();
+      wait_drained();
+      check_counters();
+    end
+  endtask
+
   // rst_n alone at several offsets within a cycle, in mid-traffic
   task automatic test_rst_core();
     real offsets [5] = '{0.05, 0.3, 0.5, 0.72, 0.95};
@@ -1299,14 +1482,19 @@
     rule_pending_window(1'b0);
     write_rule(DEFAULT_RULE);
 
-    // counters against the model, and EVENTS and SATURATIONS past 16 bits
+    // counters against the model, then EVENTS and SATURATIONS past 16 bits. Each count saturates only once, so
+    // this takes two tiles in which every count overflows (65,536 updates in 131,072 beats, one a cycle).
     for (int tile = 0; tile < 5; tile++) source.push_random_tile(random_range(50, 300), 30);
     source.flush_beat();
     wait_drained();
     check_counters();
-    source.push_saturating_tile(16400);
-    wait_drained();
+    for (int tile = 0; tile < 2; tile++) source.push_overflowed_tile();
+    wait_drained(source.beats.size() + 2000);
+    if (model.saturations < 32'h0001_0000)
+      error($sformatf("%0d saturating updates, too few to carry into the upper half of SATURATIONS",
+                      model.saturations));
     check_counters();
+    $display("NOTE SATURATIONS %0d and EVENTS %0d at cycle %0d", model.saturations, model.events, cycle);
 
     // CTRL.CLEAR reads 1 until the clear reaches the core
     begin
@@ -1363,7 +1551,7 @@
   // Watchdog
   initial begin
     longint limit;
-    limit = 150000;
+    limit = 200000;
     void'($value$plusargs("cycles=%d", limit));
     #(period_ns * limit);
     error($sformatf("watchdog: the run did not finish in %0d cycles", limit));
@@ -1434,6 +1622,8 @@
 
     case (test_name)
       "workload":  test_workload();
+      "dense":     test_workload(1'b1);
+      "overflow":  test_overflow();
       "directed":  test_directed();
       "random":    test_random();
       "stalls":    test_stalls();
