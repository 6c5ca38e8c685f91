--- a/rtl/rbc_apb_regs.sv
+++ b/rtl/rbc_apb_regs.sv
@@ -127,7 +127,7 @@
     if (apb_side_reset) begin
       rule_flight <= 1'b0;
     end else if (config_load) begin
-      rule_flight <= 1'b1;
+      rule_flight <= rule_dirty;
     end else if (config_done) begin
       rule_flight <= 1'b0;
     end
