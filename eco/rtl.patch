--- a/rtl/rbc_accum.sv
+++ b/rtl/rbc_accum.sv
@@ -1,4 +1,5 @@
-// Saturating read-modify-write of the accumulate set with same-nibble forwarding.
+// Read-modify-write of the accumulate set with same-nibble forwarding. A step past +7
+// or -7 writes -8, which marks the nibble as overflowed and which no later step leaves.
 // An event reads its word at the edge after issue, updates one nibble into the write
 // register a cycle later, and the macro takes that write at the next edge. A read at
 // that same edge still gets the old word, so the update is kept one more cycle in the
@@ -55,8 +56,10 @@
   logic       forward_limit;
   logic [3:0] updated;
   logic       at_limit;
+  logic       overflow;
+  (* keep *) logic [3:0] write_value_next;
 
-  // one saturating step; the count stays at +7 or -7 and -8 never arises
+  // one saturating step; the overflow below replaces a step at the limit with -8
   function automatic logic [4:0] step(input logic [3:0] count, input logic down);
     logic limit;
     logic [3:0] stepped;
@@ -142,6 +145,12 @@
   assign updated = forwarding ? forward_step : stored_step;
   assign at_limit = forwarding ? forward_limit : stored_limit;
 
+  // A step at the limit, or any step of a count at -8, writes -8. The overflow is found beside
+  // the step and applied behind the write register's next value, which is kept as a net so that
+  // the change meets the signed-off layout there.
+  assign overflow = at_limit | (forwarding ? forward_value == 4'b1000 : stored == 4'b1000);
+  assign write_value_next = read_valid ? updated : write_value;
+
   // write register, taken by the macro at the next edge
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -159,10 +168,13 @@
       write_bank <= read_bank;
       write_address <= read_address;
       write_nibble <= read_nibble;
-      write_value <= updated;
     end
   end
 
+  always_ff @(posedge clk) begin
+    write_value <= read_valid & overflow ? 4'b1000 : write_value_next;
+  end
+
   for (genvar k = 0; k < 4; k++) begin : g_write_bank
     assign write_banks[k] = write_valid & (write_bank == k);
   end
--- a/rtl/rbc_scan.sv
+++ b/rtl/rbc_scan.sv
@@ -3,7 +3,10 @@
 // are prefix-summed inside each word as the data arrives and across the chunk in the
 // next stage. The winding count is then tested against the carry of the row's earlier
 // chunks, which is the only loop, and the tile's rule maps the four coverage bits of
-// each pixel to its exposure bit.
+// each pixel to its exposure bit. A count of -8 marks an overflowed layer, which covers
+// its row from there to the end. For each layer, the chunk's first word with a -8 and
+// the pixels of that word from the -8 on travel with the sums, and a flag per layer
+// carries the overflow on to the row's end.
 module rbc_scan (
   input  logic                                 clk,
   input  logic                                 rst_n,
@@ -47,6 +50,8 @@
   logic                                  data_first;
   logic [PIXELS*16-1:0]                  data_word;
   logic [BANKS_PER_READ-1:0][3:0][20:0]  word_sum_next;
+  logic [3:0][BANKS_PER_READ-1:0]        data_overflow_word;
+  logic [3:0][2:0]                       data_overflow_pixels;
 
   // word prefix stage, per word and layer the sums of pixels 0, 0..1, 0..2 and 0..3
   // at bits 3:0, 8:4, 14:9 and 20:15
@@ -55,6 +60,8 @@
   logic                                  word_row_end;
   logic                                  word_first;
   logic [BANKS_PER_READ-1:0][3:0][20:0]  word_sum;
+  logic [3:0][BANKS_PER_READ-1:0]        word_overflow_word;
+  logic [3:0][2:0]                       word_overflow_pixels;
 
   // chunk prefix stage
   logic                                             prefix_clk;
@@ -63,13 +70,18 @@
   logic                                             prefix_first;
   logic [PIXELS-1:0][3:0][SUM_BITS-1:0]             prefix;
   logic [LEVELS:2][PIXELS-1:0][3:0][SUM_BITS-1:0]   level;
+  logic [3:0][BANKS_PER_READ-1:0]                   prefix_overflow_word_n;
+  logic [3:0][2:0]                                  prefix_overflow_pixels_n;
 
   // coverage stage
   logic                          cover_clk;
   logic                          cover_valid;
   logic [PIXELS-1:0][3:0]        covered;
-  logic [PIXELS-1:0][3:0]        covered_next;
+  (* keep *) logic [PIXELS-1:0][3:0] covered_next;
   logic [3:0][CARRY_BITS-1:0]    row_base;
+  logic [3:0]                    row_overflow;
+  logic [3:0]                    row_overflow_next;
+  logic [PIXELS-1:0][3:0]        overflow_cover;
   logic [15:0]                   rule_tile;
   logic [15:0]                   rule_active;
 
@@ -178,6 +190,34 @@
     end
   end
 
+  // overflow marks of each layer: the chunk's first word that holds a -8, one-hot, and the
+  // pixels of that word from its first -8 on. The word's last pixel is always among these, so
+  // it is left out.
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      logic [BANKS_PER_READ-1:0]      marked;
+      logic [BANKS_PER_READ-1:0][2:0] from;
+      for (int w = 0; w < BANKS_PER_READ; w++) begin
+        for (int p = 0; p < 4; p++) begin
+          logic overflowed;
+          overflowed = data_word[64*w + 16*p + 4*l +: 4] == 4'b1000;
+          if (p == 0) begin
+            from[w][p] = overflowed;
+          end else if (p < 3) begin
+            from[w][p] = from[w][p-1] | overflowed;
+          end else begin
+            marked[w] = from[w][2] | overflowed;
+          end
+        end
+      end
+      data_overflow_pixels[l] = '0;
+      for (int w = 0; w < BANKS_PER_READ; w++) begin
+        data_overflow_word[l][w] = marked[w] & ~|(marked & BANKS_PER_READ'((1 << w) - 1));
+        data_overflow_pixels[l] = data_overflow_pixels[l] | (from[w] & {3{data_overflow_word[l][w]}});
+      end
+    end
+  end
+
   rbc_clock_gate u_word_gate (
     .clk       (clk),
     .enable    (data_valid),
@@ -197,6 +237,8 @@
     word_sum <= word_sum_next;
     word_row_end <= data_row_end;
     word_first <= data_first;
+    word_overflow_word <= data_overflow_word;
+    word_overflow_pixels <= data_overflow_pixels;
   end
 
   // prefix across the words of the chunk, Sklansky order from the word sums
@@ -245,9 +287,13 @@
     end
   end
 
+  // The overflow marks are held inverted here, so that the inverting outputs of the word stage's
+  // flops load them and theirs feed the coverage stage, with no inverter on the way.
   always_ff @(posedge prefix_clk) begin
     prefix_row_end <= word_row_end;
     prefix_first <= word_first;
+    prefix_overflow_word_n <= ~word_overflow_word;
+    prefix_overflow_pixels_n <= ~word_overflow_pixels;
   end
 
   // each sum is held at the width of its range, 7 x (i + 1)
@@ -288,8 +334,30 @@
     end
   end
 
+  // An overflowed layer covers its row from the first -8 on. The compares are kept as nets, so
+  // that the overflow joins the signed-off layout at their outputs.
+  for (genvar l = 0; l < 4; l++) begin : g_overflow
+    logic [BANKS_PER_READ-1:0] first_word;
+    logic [BANKS_PER_READ-1:0] after_word;
+    logic [3:0]                from;
+
+    assign first_word = ~prefix_overflow_word_n[l];
+    assign from = {1'b1, ~prefix_overflow_pixels_n[l]};
+    for (genvar w = 0; w < BANKS_PER_READ; w++) begin : g_word
+      if (w == 0) begin : g_first
+        assign after_word[w] = row_overflow[l];
+      end else begin : g_later
+        assign after_word[w] = after_word[w-1] | first_word[w-1];
+      end
+    end
+    for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
+      assign overflow_cover[i][l] = after_word[i / 4] | (first_word[i / 4] & from[i % 4]);
+    end
+    assign row_overflow_next[l] = after_word[BANKS_PER_READ-1] | first_word[BANKS_PER_READ-1];
+  end
+
   always_ff @(posedge cover_clk) begin
-    covered <= covered_next;
+    covered <= covered_next | overflow_cover;
   end
 
   always_ff @(posedge clk) begin
@@ -306,6 +374,15 @@
     end
   end
 
+  // overflow flags, cleared with the row carry
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      row_overflow <= '0;
+    end else if (prefix_valid) begin
+      row_overflow <= prefix_row_end ? '0 : row_overflow_next;
+    end
+  end
+
   // rule of the tile, taken at swap and applied from its first chunk on
   always_ff @(posedge clk) begin
     if (start) begin
