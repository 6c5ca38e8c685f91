--- a/rtl/rbc_out_asm.sv
+++ b/rtl/rbc_out_asm.sv
@@ -1,36 +1,37 @@
-// Output assembly: collects the four lanes' pixel streams into 256-bit words of the output buffer.
-// Lane l sends row 4k+l at P pixels a cycle, so all four rows of a group complete together and give two
-// words, rows 4k and 4k+1 in word 2k and rows 4k+2 and 4k+3 in word 2k+1. Word 2k is written in the cycle of
-// the last chunk, which it takes straight from the pixel registers, and word 2k+1 in the next cycle, before
-// the next row's first chunk replaces the collection register. Writes win over the reader on both macros.
+// Output assembly (revision H): collects each lane's pixel stream into 64-bit words of the lane's two register
+// files. Lane l sends its local row r (tile row 4r+l) at P pixels a cycle, and the row gives two words, 2r with
+// columns 0 to 63 and 2r+1 with columns 64 to 127. A word collects its first chunks in registers beside the
+// lane's files and takes its last chunk straight from the pixel register, so it is written whole in the
+// cycle of that chunk, once every 64/P cycles a lane. Slot s of lane l lives in file (l, s div 2) at addresses
+// 32 (s mod 2) + word. Reads have ports of their own, so a write never waits for the reader.
 module rbc_out_asm #(
   parameter int PIXELS = rbc_pkg::PIXELS_PER_CYCLE
 ) (
-  input  logic                   clk,
-  input  logic                   reset_n,
-  input  logic                   scan_en,
-  input  logic [3:0]             px_valid,
-  input  logic [3:0][PIXELS-1:0] px_data,
-  input  logic                   read_request,
-  input  logic [1:0]             read_slot,
-  input  logic [4:0]             read_word,
-  output logic                   read_grant,
-  output logic [1:0][255:0]      read_data,
-  output logic                   tile_written
+  input  logic                      clk,
+  input  logic                      reset_n,
+  input  logic                      scan_en,
+  input  logic [3:0]                px_valid,
+  input  logic [3:0][PIXELS-1:0]    px_data,
+  input  logic [3:0][1:0]           read_enable,
+  input  logic [5:0]                read_address,
+  output logic [3:0][1:0][63:0]     read_data,
+  output logic                      tile_written
 );
 
   localparam int CHUNKS = 128 / PIXELS;
-  localparam int CHUNK_BITS = (PIXELS == 16) ? 3 : 4;
+  localparam int CHUNK_BITS = $clog2(CHUNKS);
+  localparam int WORD_CHUNKS = 64 / PIXELS;
+  localparam int WORD_CHUNK_BITS = $clog2(WORD_CHUNKS);
 
   logic [CHUNK_BITS-1:0] chunk;
   logic [3:0]            row;
   logic [1:0]            slot;
-  logic                  write_low;
-  logic                  write_high;
+  logic                  row_end;
   logic                  tile_end;
-  logic [4:0]            write_word;
+  logic                  word_end;
+  logic [5:0]            write_address;
 
-  // position in the tile
+  // position in the tile; the lanes run in lockstep, so lane 0's valid counts for all four
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       chunk <= '0;
@@ -39,36 +40,27 @@
     end
   end
 
-  assign write_low = px_valid[0] & (chunk == CHUNK_BITS'(CHUNKS - 1));
+  assign word_end = &chunk[WORD_CHUNK_BITS-1:0];
+  assign row_end = px_valid[0] & (chunk == CHUNK_BITS'(CHUNKS - 1));
+  assign tile_end = row_end & (row == 4'd15);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       row <= '0;
-    end else if (write_low) begin
+    end else if (row_end) begin
       row <= row + 4'd1;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      write_high <= 1'b0;
-    end else begin
-      write_high <= write_low;
-    end
-  end
-
-  // row was advanced by the write of word 2k, so the second word of row group 15 sees it at 0
-  assign tile_end = write_high & (row == 4'd0);
-  assign write_word = write_low ? {row, 1'b0} : {row - 4'd1, 1'b1};
-
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
       slot <= '0;
     end else if (tile_end) begin
       slot <= slot + 2'd1;
     end
   end
 
+  // the tile's last words are written in the cycle of its last chunk
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       tile_written <= 1'b0;
@@ -77,82 +69,50 @@
     end
   end
 
-  // collection register, one clock gate per chunk
-  logic [3:0][PIXELS-1:0] collect [CHUNKS];
-
-  for (genvar j = 0; j < CHUNKS; j++) begin : g_chunk
-    logic chunk_clk;
-
-    rbc_clock_gate u_chunk_gate (
-      .clk       (clk),
-      .enable    (px_valid[0] & (chunk == CHUNK_BITS'(j))),
-      .scan_en   (scan_en),
-      .gated_clk (chunk_clk)
-    );
+  // word 2r + c of the slot, c the row's half
+  assign write_address = {slot[0], row, chunk[CHUNK_BITS-1]};
 
-    logic [3:0][PIXELS-1:0] stored;
-
-    always_ff @(posedge chunk_clk) begin
-      stored <= px_data;
-    end
-
-    assign collect[j] = stored;
-  end
-
-  // word assembly
-  logic [3:0][127:0] row_bits;
-  logic [255:0]      write_data;
-
-  for (genvar l = 0; l < 4; l++) begin : g_row
-    for (genvar j = 0; j < CHUNKS - 1; j++) begin : g_chunk_bits
-      assign row_bits[l][PIXELS*j +: PIXELS] = collect[j][l];
+  // Each lane: the first chunks of its word in registers with a clock gate each, and its pair of files,
+  // one module per file
+  for (genvar l = 0; l < 4; l++) begin : g_lane
+    logic [WORD_CHUNKS-2:0][PIXELS-1:0] collect;
+    logic                               write;
+    logic [63:0]                        write_data;
+
+    for (genvar j = 0; j < WORD_CHUNKS - 1; j++) begin : g_chunk
+      logic chunk_clk;
+
+      rbc_clock_gate u_chunk_gate (
+        .clk       (clk),
+        .enable    (px_valid[l] & (chunk[WORD_CHUNK_BITS-1:0] == WORD_CHUNK_BITS'(j))),
+        .scan_en   (scan_en),
+        .gated_clk (chunk_clk)
+      );
+
+      always_ff @(posedge chunk_clk) begin
+        collect[j] <= px_data[l];
+      end
+    end
+
+    assign write = px_valid[l] & word_end;
+    assign write_data = {px_data[l], collect};
+
+    for (genvar f = 0; f < 2; f++) begin : g_file
+      rbc_ram_64x64 u_file (
+        .clk               (clk),
+        .scan_en           (scan_en),
+        .read_clock_enable (read_enable[l][f]),
+        .read_enable       (read_enable[l][f]),
+        .read_address      (read_address),
+        .read_data         (read_data[l][f]),
+        .write_enable      (write & (slot[1] == 1'(f))),
+        .write_address     (write_address),
+        .write_data        (write_data)
+      );
     end
   end
 
-  // rows 4k and 4k+1 take their last chunk from the pixel registers
-  assign row_bits[0][127 -: PIXELS] = px_data[0];
-  assign row_bits[1][127 -: PIXELS] = px_data[1];
-  assign row_bits[2][127 -: PIXELS] = collect[CHUNKS-1][2];
-  assign row_bits[3][127 -: PIXELS] = collect[CHUNKS-1][3];
-
-  assign write_data = write_high ? {row_bits[3], row_bits[2]} : {row_bits[1], row_bits[0]};
-
-  // buffer macros
-  // Slot s lives in macro s div 2 at addresses 32 (s mod 2) + word.
-  logic [1:0]      macro_write;
-  logic [1:0]      macro_read;
-  logic [1:0][5:0] macro_address;
-
-  for (genvar m = 0; m < 2; m++) begin : g_port
-    assign macro_write[m] = (write_low | write_high) & (slot[1] == 1'(m));
-    assign macro_read[m] = read_request & (read_slot[1] == 1'(m)) & !macro_write[m];
-    assign macro_address[m] = macro_write[m] ? {slot[0], write_word} : {read_slot[0], read_word};
-  end
-
-  assign read_grant = read_request & !macro_write[read_slot[1]];
-
-  rbc_ram_64x256 u_ram0 (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .enable       (macro_write[0] | macro_read[0]),
-    .write_enable (macro_write[0]),
-    .address      (macro_address[0]),
-    .write_data   (write_data),
-    .read_data    (read_data[0])
-  );
-
-  rbc_ram_64x256 u_ram1 (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .enable       (macro_write[1] | macro_read[1]),
-    .write_enable (macro_write[1]),
-    .address      (macro_address[1]),
-    .write_data   (write_data),
-    .read_data    (read_data[1])
-  );
-
   // invariants
-  asm_no_lost_word: assert property (@(posedge clk) disable iff (!reset_n) !(write_low && write_high));
   asm_lanes_lockstep: assert property (@(posedge clk) disable iff (!reset_n) px_valid == 4'b0000 || px_valid == 4'b1111);
 
 endmodule
--- a/rtl/rbc_out_read.sv
+++ b/rtl/rbc_out_read.sv
@@ -1,115 +1,105 @@
-// Output reader: sends the buffered tiles as 64-bit bitmap beats in raster order.
-// A tile is read once all of its 32 words are written. One word is fetched ahead into the macro's own read
-// register while the current word is sent from a holding register, so a fetch has four beats of time and
-// loses nothing when a write takes the macro for up to two cycles. A slot is released when the tile's last
-// beat is taken.
+// Output reader (revision H): sends the buffered tiles as 64-bit bitmap beats in raster order, one register
+// file read a beat. Beat b of a tile is word 2((b div 2) div 4) + (b mod 2) of lane (b div 2) mod 4, in the
+// lane's file of the slot's half. A tile is read once all of its words are written. A read is issued while
+// the files' output holds no beat or its beat is taken into the bitmap register in the same cycle, so a
+// beat a cycle goes out and a stall holds the files' output. A slot is released when the tile's last beat
+// is taken.
 module rbc_out_read (
-  input  logic              clk,
-  input  logic              reset_n,
-  input  logic              scan_en,
-  input  logic              tile_written,
-  output logic              read_request,
-  output logic [1:0]        read_slot,
-  output logic [4:0]        read_word,
-  input  logic              read_grant,
-  input  logic [1:0][255:0] read_data,
-  output logic              bm_valid,
-  input  logic              bm_ready,
-  output logic [63:0]       bm_data,
-  output logic              bm_last,
-  output logic              tile_sent
+  input  logic                  clk,
+  input  logic                  reset_n,
+  input  logic                  scan_en,
+  input  logic                  tile_written,
+  output logic [3:0][1:0]       read_enable,
+  output logic [5:0]            read_address,
+  input  logic [3:0][1:0][63:0] read_data,
+  output logic                  bm_valid,
+  input  logic                  bm_ready,
+  output logic [63:0]           bm_data,
+  output logic                  bm_last,
+  output logic                  tile_sent
 );
 
-  logic [2:0]   tiles_ready;
-  logic         fetch_last;
-  logic         ahead_valid;
-  logic         ahead_macro;
-  logic         ahead_last;
-  logic         current_load;
-  logic         current_clk;
-  logic         current_valid;
-  logic [255:0] current_word;
-  logic         current_last;
-  logic [1:0]   beat;
-  logic         beat_load;
-  logic         beat_clk;
-
-  // fetch ahead
-  assign read_request = (tiles_ready != 3'd0) & !ahead_valid;
-  assign fetch_last = read_grant & (read_word == 5'd31);
+  logic [2:0] tiles_ready;
+  logic       tiles_left;
+  logic       read_last_taken;
+  logic [1:0] read_slot;
+  logic [6:0] read_beat;
+  logic       read_issue;
+  logic       read_last;
+  logic       fetched_valid;
+  logic [1:0] fetched_lane;
+  logic       fetched_file;
+  logic       fetched_last;
+  logic       beat_load;
+  logic       beat_clk;
+
+  // read issue
+  // The count of written tiles drops a cycle after a tile's last read, to keep bm_ready off its adder.
+  // The tile whose last read went out in the cycle before is no longer counted as left.
+  // bm_ready comes late, so each enable is one AND-OR of it with terms formed ahead of it.
+  assign tiles_left = (tiles_ready != 3'd0) & !(read_last_taken & (tiles_ready == 3'd1));
+  assign beat_load = fetched_valid & (!bm_valid | bm_ready);
+  assign read_issue = (tiles_left & (!fetched_valid | !bm_valid)) | (tiles_left & bm_ready);
+  assign read_last = read_issue & (read_beat == 7'd127);
+  assign read_address = {read_slot[0], read_beat[6:3], read_beat[0]};
+
+  for (genvar l = 0; l < 4; l++) begin : g_lane
+    for (genvar f = 0; f < 2; f++) begin : g_file
+      logic file_next;
 
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      tiles_ready <= '0;
-    end else begin
-      tiles_ready <= tiles_ready + 3'(tile_written) - 3'(fetch_last);
+      assign file_next = tiles_left & (read_beat[2:1] == 2'(l)) & (read_slot[1] == 1'(f));
+      assign read_enable[l][f] = (file_next & (!fetched_valid | !bm_valid)) | (file_next & bm_ready);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      read_word <= '0;
-    end else if (read_grant) begin
-      read_word <= read_word + 5'd1;
+      tiles_ready <= '0;
+    end else begin
+      tiles_ready <= tiles_ready + 3'(tile_written) - 3'(read_last_taken);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      read_slot <= '0;
-    end else if (fetch_last) begin
-      read_slot <= read_slot + 2'd1;
+      read_last_taken <= 1'b0;
+    end else begin
+      read_last_taken <= read_last;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      ahead_valid <= 1'b0;
-    end else if (read_grant) begin
-      ahead_valid <= 1'b1;
-    end else if (current_load) begin
-      ahead_valid <= 1'b0;
+      read_beat <= '0;
+    end else if (read_issue) begin
+      read_beat <= read_beat + 7'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (read_grant) begin
-      ahead_macro <= read_slot[1];
-      ahead_last <= read_word == 5'd31;
+    if (!reset_n) begin
+      read_slot <= '0;
+    end else if (read_last) begin
+      read_slot <= read_slot + 2'd1;
     end
   end
 
-  // current word
-  assign beat_load = current_valid & (!bm_valid | bm_ready);
-  assign current_load = ahead_valid & (!current_valid | (beat_load & (beat == 2'd3)));
-
-  rbc_clock_gate u_current_gate (
-    .clk       (clk),
-    .enable    (current_load),
-    .scan_en   (scan_en),
-    .gated_clk (current_clk)
-  );
-
-  always_ff @(posedge current_clk) begin
-    current_word <= read_data[ahead_macro];
-    current_last <= ahead_last;
-  end
-
+  // the beat in the files' output
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      current_valid <= 1'b0;
-    end else if (current_load) begin
-      current_valid <= 1'b1;
-    end else if (beat_load & (beat == 2'd3)) begin
-      current_valid <= 1'b0;
+      fetched_valid <= 1'b0;
+    end else if (read_issue) begin
+      fetched_valid <= 1'b1;
+    end else if (beat_load) begin
+      fetched_valid <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      beat <= '0;
-    end else if (beat_load) begin
-      beat <= beat + 2'd1;
+    if (read_issue) begin
+      fetched_lane <= read_beat[2:1];
+      fetched_file <= read_slot[1];
+      fetched_last <= read_beat == 7'd127;
     end
   end
 
@@ -122,7 +112,7 @@
   );
 
   always_ff @(posedge beat_clk) begin
-    bm_data <= current_word[64*beat +: 64];
+    bm_data <= read_data[fetched_lane][fetched_file];
   end
 
   always_ff @(posedge clk) begin
@@ -131,7 +121,7 @@
       bm_last <= 1'b0;
     end else if (beat_load) begin
       bm_valid <= 1'b1;
-      bm_last <= current_last & (beat == 2'd3);
+      bm_last <= fetched_last;
     end else if (bm_ready) begin
       bm_valid <= 1'b0;
       bm_last <= 1'b0;
@@ -149,5 +139,6 @@
   // invariants
   read_tiles_range: assert property (@(posedge clk) disable iff (!reset_n) tiles_ready <= 3'd4);
   read_beat_held: assert property (@(posedge clk) disable iff (!reset_n) bm_valid && !bm_ready |=> bm_valid && $stable(bm_data) && $stable(bm_last));
+  read_one_file: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(read_enable));
 
 endmodule
--- a/rtl/rbc_top.sv
+++ b/rtl/rbc_top.sv
@@ -1,4 +1,5 @@
-// Cardston-RBC top: event FIFO, crossbar, four lanes, output buffer and APB registers.
+// Cardston-RBC top: event FIFO, crossbar, four lanes, output buffer and APB registers. Revision H keeps the
+// output buffer in eight register files, two a lane.
 // Events are stored in the FIFO, steered by the crossbar to the lane that owns each row, and accumulated in
 // the lanes. When all four lanes have closed a tile and an output slot is free, tile control swaps them in
 // one cycle, and the scanned pixels are assembled into the output buffer and sent as bitmap beats. Every
@@ -239,13 +240,11 @@
   );
   assign scan_out[18:16] = 3'b000;
 
-  // output buffer
-  logic              read_request;
-  logic [1:0]        read_slot;
-  logic [4:0]        read_word;
-  logic              read_grant;
-  logic [1:0][255:0] read_data;
-  logic              tile_written;
+  // output buffer: eight register files, two a lane, and the reader
+  logic [3:0][1:0]       read_enable;
+  logic [5:0]            read_address;
+  logic [3:0][1:0][63:0] read_data;
+  logic                  tile_written;
 
   rbc_out_asm u_out_asm (
     .clk          (clk),
@@ -253,10 +252,8 @@
     .scan_en      (scan_en),
     .px_valid     (px_valid),
     .px_data      (px_data),
-    .read_request (read_request),
-    .read_slot    (read_slot),
-    .read_word    (read_word),
-    .read_grant   (read_grant),
+    .read_enable  (read_enable),
+    .read_address (read_address),
     .read_data    (read_data),
     .tile_written (tile_written)
   );
@@ -266,10 +263,8 @@
     .reset_n      (core_reset_n),
     .scan_en      (scan_en),
     .tile_written (tile_written),
-    .read_request (read_request),
-    .read_slot    (read_slot),
-    .read_word    (read_word),
-    .read_grant   (read_grant),
+    .read_enable  (read_enable),
+    .read_address (read_address),
     .read_data    (read_data),
     .bm_valid     (bm_valid),
     .bm_ready     (bm_ready),
