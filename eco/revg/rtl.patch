--- a/rtl/rbc_accum.sv
+++ b/rtl/rbc_accum.sv
@@ -151,14 +151,16 @@
   assign overflow = at_limit | (forwarding ? forward_value == 4'b1000 : stored == 4'b1000);
   assign write_value_next = read_valid ? updated : write_value;
 
-  // write register, taken by the macro at the next edge
+  // write register, taken by the macro at the next edge. From revision G a saturation event is every
+  // update that writes -8: a step at the limit, and any step of a count already at -8. The two never hold
+  // together, so each crossing is counted once.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_valid <= 1'b0;
       sat_event <= 1'b0;
     end else begin
       write_valid <= read_valid;
-      sat_event <= read_valid & at_limit;
+      sat_event <= read_valid & overflow;
     end
   end
 
--- a/rtl/rbc_apb_regs.sv
+++ b/rtl/rbc_apb_regs.sv
@@ -24,7 +24,7 @@
   output logic        apb_pslverr
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5242_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5242_4302;  // low byte: metal revision, 0x02 from revision G
   localparam logic [15:0] DEFAULT_RULE = 16'hFFFE;
 
   // resets seen from the other domain
@@ -50,12 +50,15 @@
 
   // register access
   logic       mapped;
+  logic       read_only;
   logic       write;
   logic       rule_write;
   logic       clear_write;
   logic [15:0] rule;
 
   assign mapped = (apb_paddr[11:5] == 7'd0) & (apb_paddr[4:2] != 3'd7);
+  // ID, STATUS, TILES, EVENTS and SATURATIONS; from revision G a write to one of them is an error
+  assign read_only = mapped & (apb_paddr[4:2] != 3'd1) & (apb_paddr[4:2] != 3'd2);
   assign write = apb_psel & apb_penable & apb_pwrite & mapped;
   assign rule_write = write & (apb_paddr[4:2] == 3'd2);
   assign clear_write = write & (apb_paddr[4:2] == 3'd1) & apb_pwdata[0];
@@ -352,7 +355,7 @@
   always_ff @(posedge apb_pclk) begin
     if (apb_psel) begin
       apb_prdata <= mapped ? read_value : 32'd0;
-      apb_pslverr <= !mapped;
+      apb_pslverr <= !mapped | (apb_pwrite & read_only);
     end else if (!apb_reset_n) begin
       apb_prdata <= '0;
       apb_pslverr <= 1'b0;
