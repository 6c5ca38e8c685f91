--- a/model/rbc_model.sv
+++ b/model/rbc_model.sv
@@ -8,6 +8,7 @@
   localparam int LANE_ROWS = ROWS / LANES;
   localparam int BEATS_PER_TILE = ROWS * COLUMNS / 64;
   localparam int COUNT_LIMIT = 7;
+  localparam int OVERFLOW = -8;
 
   // Event slot and lane event fields
   typedef struct packed {
@@ -121,7 +122,7 @@
     endfunction
   endclass
 
-  // Per-pixel saturating counts of the tile being accumulated
+  // Per-pixel counts of the tile being accumulated, with -8 marking an overflow
   class rbc_accumulator;
     int rows;
     byte count [LAYERS][ROWS][COLUMNS];
@@ -139,12 +140,14 @@
       saturations = 0;
     endfunction
 
-    // one crossing; returns 1 for a saturating update
+    // one crossing; returns 1 for a saturating update, which writes -8
     function bit apply(int layer, int row, int column, bit sign);
       byte value;
       value = count[layer][row][column];
       crossings++;
+      if (value == OVERFLOW) return 1'b0;
       if ((!sign && value == COUNT_LIMIT) || (sign && value == -COUNT_LIMIT)) begin
+        count[layer][row][column] = OVERFLOW;
         saturations++;
         return 1'b1;
       end
@@ -152,19 +155,25 @@
       return 1'b0;
     endfunction
 
-    // inclusive prefix sum per row and layer, nonzero coverage
+    // inclusive prefix sum per row and layer, nonzero coverage. A -8 stays in the sum, and its layer covers the
+    // rest of the row whatever the sum.
     function rbc_tile close();
       rbc_tile tile;
       int winding [LAYERS];
+      bit overflowed [LAYERS];
       tile = new(rows);
       tile.crossings = crossings;
       tile.saturations = saturations;
       for (int r = 0; r < rows; r++) begin
-        foreach (winding[l]) winding[l] = 0;
+        foreach (winding[l]) begin
+          winding[l] = 0;
+          overflowed[l] = 1'b0;
+        end
         for (int c = 0; c < COLUMNS; c++)
           for (int l = 0; l < LAYERS; l++) begin
             winding[l] += count[l][r][c];
-            tile.coverage[r][c][l] = (winding[l] != 0);
+            if (count[l][r][c] == OVERFLOW) overflowed[l] = 1'b1;
+            tile.coverage[r][c][l] = overflowed[l] || (winding[l] != 0);
           end
       end
       clear();
