--- a/rtl/rbc_bank_port.sv
+++ b/rtl/rbc_bank_port.sv
@@ -4,6 +4,7 @@
 // that is in flight across a swap still uses the set that it was issued to.
 module rbc_bank_port (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        accum_set,
   input  logic        accum_read,
   input  logic [6:0]  accum_read_address,
@@ -87,6 +88,7 @@
   // macros
   rbc_ram_128x64 u_ram_a (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (ram_a_read_enable),
     .read_address  (ram_a_read_address),
     .read_data     (ram_a_read_data),
@@ -98,6 +100,7 @@
 
   rbc_ram_128x64 u_ram_b (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (ram_b_read_enable),
     .read_address  (ram_b_read_address),
     .read_data     (ram_b_read_data),
--- a/rtl/rbc_event_fifo.sv
+++ b/rtl/rbc_event_fifo.sv
@@ -27,6 +27,7 @@
   logic [6:0]   stored;
   logic [6:0]   fill;
   logic         read_issue;
+  logic         read_clock_enable;
   logic         head_valid;
 
   assign accept = ev_valid & ev_ready;
@@ -69,7 +70,10 @@
 
   // read side
   // A beat written at an edge can be read from the next edge on, so stored counts written beats only.
-  assign read_issue = (stored != 7'd0) & (!head_valid | out_take);
+  // The macros' read clock runs while a written beat waits, which covers every read_issue. The
+  // crossbar's pop only selects the read at the macros' enable pins, so it stays off the clock gates.
+  assign read_clock_enable = stored != 7'd0;
+  assign read_issue = read_clock_enable & (!head_valid | out_take);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -127,23 +131,27 @@
 
   // storage, low and high halves of each beat
   rbc_ram_64x64 u_ram_low (
-    .clk           (clk),
-    .read_enable   (read_issue),
-    .read_address  (read_pointer),
-    .read_data     (out_data[63:0]),
-    .write_enable  (input_valid),
-    .write_address (write_pointer),
-    .write_data    (input_data[63:0])
+    .clk               (clk),
+    .scan_en           (scan_en),
+    .read_clock_enable (read_clock_enable),
+    .read_enable       (read_issue),
+    .read_address      (read_pointer),
+    .read_data         (out_data[63:0]),
+    .write_enable      (input_valid),
+    .write_address     (write_pointer),
+    .write_data        (input_data[63:0])
   );
 
   rbc_ram_64x64 u_ram_high (
-    .clk           (clk),
-    .read_enable   (read_issue),
-    .read_address  (read_pointer),
-    .read_data     (out_data[127:64]),
-    .write_enable  (input_valid),
-    .write_address (write_pointer),
-    .write_data    (input_data[127:64])
+    .clk               (clk),
+    .scan_en           (scan_en),
+    .read_clock_enable (read_clock_enable),
+    .read_enable       (read_issue),
+    .read_address      (read_pointer),
+    .read_data         (out_data[127:64]),
+    .write_enable      (input_valid),
+    .write_address     (write_pointer),
+    .write_data        (input_data[127:64])
   );
 
   // invariants
--- a/rtl/rbc_lane.sv
+++ b/rtl/rbc_lane.sv
@@ -133,6 +133,7 @@
   // bank pairs, each with its set A and set B macro
   rbc_bank_port u_bank0 (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .accum_set           (accum_set),
     .accum_read          (accum_read_banks[0]),
     .accum_read_address  (issue_address),
@@ -158,6 +159,7 @@
 
   rbc_bank_port u_bank1 (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .accum_set           (accum_set),
     .accum_read          (accum_read_banks[1]),
     .accum_read_address  (issue_address),
@@ -183,6 +185,7 @@
 
   rbc_bank_port u_bank2 (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .accum_set           (accum_set),
     .accum_read          (accum_read_banks[2]),
     .accum_read_address  (issue_address),
@@ -208,6 +211,7 @@
 
   rbc_bank_port u_bank3 (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .accum_set           (accum_set),
     .accum_read          (accum_read_banks[3]),
     .accum_read_address  (issue_address),
--- a/rtl/rbc_out_asm.sv
+++ b/rtl/rbc_out_asm.sv
@@ -133,6 +133,7 @@
 
   rbc_ram_64x256 u_ram0 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .enable       (macro_write[0] | macro_read[0]),
     .write_enable (macro_write[0]),
     .address      (macro_address[0]),
@@ -142,6 +143,7 @@
 
   rbc_ram_64x256 u_ram1 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .enable       (macro_write[1] | macro_read[1]),
     .write_enable (macro_write[1]),
     .address      (macro_address[1]),
--- a/rtl/rbc_ram_128x64.sv
+++ b/rtl/rbc_ram_128x64.sv
@@ -1,6 +1,8 @@
-// 128x64 register file with bit write mask, one read and one write port
+// 128x64 register file with bit write mask, one read and one write port, each port clocked
+// only in the cycles in which it is enabled
 module rbc_ram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -10,6 +12,24 @@
   input  logic [63:0] write_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // port clock gates
+  rbc_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  rbc_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
     .rdata_out (read_data),
     .wdata_in  (write_data),
@@ -18,8 +38,8 @@
     .wmask_in  (write_mask),
     .wen_in    (write_enable),
     .ren_in    (read_enable),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
 endmodule
--- a/rtl/rbc_ram_64x256.sv
+++ b/rtl/rbc_ram_64x256.sv
@@ -1,6 +1,7 @@
-// Wrapper of the 64-word by 256-bit single-port SRAM
+// Wrapper of the 64-word by 256-bit single-port SRAM, clocked only in the cycles in which it is enabled
 module rbc_ram_64x256 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [5:0]   address,
@@ -8,13 +9,22 @@
   output logic [255:0] read_data
 );
 
+  logic macro_clk;
+
+  rbc_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (read_data),
     .wd_in   (write_data),
     .addr_in (address),
     .we_in   (write_enable),
     .ce_in   (enable),
-    .clk     (clk)
+    .clk     (macro_clk)
   );
 
 endmodule
--- a/rtl/rbc_ram_64x64.sv
+++ b/rtl/rbc_ram_64x64.sv
@@ -1,6 +1,10 @@
-// Wrapper of the 64-word by 64-bit register file, full-word writes
+// Wrapper of the 64-word by 64-bit register file, full-word writes. The read clock is gated by
+// read_clock_enable, which must be high in every cycle with read_enable high, so that a late read
+// enable stays off the gate.
 module rbc_ram_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -9,6 +13,24 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // port clock gates
+  rbc_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  rbc_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
     .rdata_out (read_data),
     .wdata_in  (write_data),
@@ -17,8 +39,10 @@
     .wmask_in  ({64{1'b1}}),
     .wen_in    (write_enable),
     .ren_in    (read_enable),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
+  ram_read_clock_open: assert property (@(posedge clk) read_enable |-> read_clock_enable);
+
 endmodule
