--- a/model/rbc_model.sv
+++ b/model/rbc_model.sv
@@ -140,13 +140,13 @@
       saturations = 0;
     endfunction
 
-    // one crossing; returns 1 for a saturating update, which writes -8
+    // one crossing; returns 1 for a saturating update, which writes -8. A crossing that meets a count already at
+    // -8 leaves it there and is a saturating update too.
     function bit apply(int layer, int row, int column, bit sign);
       byte value;
       value = count[layer][row][column];
       crossings++;
-      if (value == OVERFLOW) return 1'b0;
-      if ((!sign && value == COUNT_LIMIT) || (sign && value == -COUNT_LIMIT)) begin
+      if (value == OVERFLOW || (!sign && value == COUNT_LIMIT) || (sign && value == -COUNT_LIMIT)) begin
         count[layer][row][column] = OVERFLOW;
         saturations++;
         return 1'b1;
@@ -181,6 +181,57 @@
     endfunction
   endclass
 
+  // APB register map
+  localparam bit [31:0] BLOCK_ID = 32'h5242_4302;
+  localparam bit [15:0] RESET_RULE = 16'hFFFE;
+
+  typedef enum bit [1:0] {REGISTER_UNMAPPED, REGISTER_READ_ONLY, REGISTER_READ_WRITE} register_kind_t;
+
+  function automatic register_kind_t register_kind(bit [11:0] address);
+    case ({address[11:2], 2'b00})
+      12'h000, 12'h00C, 12'h010, 12'h014, 12'h018: return REGISTER_READ_ONLY;
+      12'h004, 12'h008: return REGISTER_READ_WRITE;
+      default: return REGISTER_UNMAPPED;
+    endcase
+  endfunction
+
+  // pslverr of a completed access: any access to an unmapped address, and a write to a read-only register
+  function automatic bit register_error(bit write, bit [11:0] address);
+    register_kind_t kind;
+    kind = register_kind(address);
+    return kind == REGISTER_UNMAPPED || (write && kind == REGISTER_READ_ONLY);
+  endfunction
+
+  // APB side of the registers: the RW values and the reads that do not follow the core. CTRL reads 0 while no
+  // clear is pending, and STATUS and the counters are left to the caller.
+  class rbc_register_model;
+    bit [15:0] rule;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      rule = RESET_RULE;
+    endfunction
+
+    // a completed write; returns its pslverr
+    function bit write(bit [11:0] address, bit [31:0] data);
+      if (register_error(1'b1, address)) return 1'b1;
+      if (address[4:2] == 3'd2) rule = data[15:0];
+      return 1'b0;
+    endfunction
+
+    function bit [31:0] read(bit [11:0] address);
+      if (register_kind(address) == REGISTER_UNMAPPED) return '0;
+      case (address[4:2])
+        3'd0: return BLOCK_ID;
+        3'd2: return {16'h0, rule};
+        default: return '0;
+      endcase
+    endfunction
+  endclass
+
   // Block model: event beats in, closed tiles and counters out
   class rbc_top_model;
     rbc_accumulator accumulator;
