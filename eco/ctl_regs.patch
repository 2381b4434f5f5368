--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -84,6 +84,7 @@
   localparam logic [1:0] PHASE_IDLE  = 2'd0;
   localparam logic [1:0] PHASE_ERROR = 2'd1;
   localparam logic [1:0] PHASE_WAIT  = 2'd2;
+  localparam logic [1:0] PHASE_LAG   = 2'd3;
 
   // hclk domain
   logic [1:0]  phase_q;
@@ -92,6 +93,7 @@
   logic [31:0] rdata_q;
   logic        write_q;
   logic [4:0]  index_q;
+  logic        refuse_q;
   logic        irq_q;
   logic [2:0]  pair_en_q;
   logic [14:0] irq_en_q;
@@ -126,9 +128,12 @@
   logic        access_error;
   logic [4:0]  read_index;
   logic [31:0] read_data;
+  logic        address_lag;
+  logic        lag_index;
   logic        lag_write;
   logic [1:0]  lag_pair;
   logic        lag_value_ok;
+  logic        lag_refuse;
   logic        lag_error;
   logic        shadow_write;
   logic [1:0]  shadow_table;
@@ -235,14 +240,18 @@
   // Write checks in the data phase
   // ==========================================================================
 
-  // The value is known only in the data phase, so the first ERROR cycle of a
-  // rejected LAG write is driven straight from ctl_hwdata. The pair enable is
-  // taken in the data phase too, so that a CTRL write just before cannot slip
-  // a lag change past it.
+  // A LAG write spends its first data-phase cycle in PHASE_LAG, whose end
+  // registers the refusal, so that no control-port input reaches HRESP or
+  // HREADYOUT in the same cycle. The pair enable is taken in the data phase,
+  // so that a CTRL write just before cannot slip a lag change past it, and
+  // only a CTRL write or hrst_n can change it, so it holds for both cycles.
+  assign address_lag  = (address_index >= REG_LAG0) & (address_index <= REG_LAG0 + 5'd2);
   assign lag_pair     = 2'(index_q - REG_LAG0);
-  assign lag_write    = write_q & (index_q >= REG_LAG0) & (index_q <= REG_LAG0 + 5'd2);
+  assign lag_index    = (index_q >= REG_LAG0) & (index_q <= REG_LAG0 + 5'd2);
+  assign lag_write    = write_q & lag_index;
   assign lag_value_ok = (ctl_hwdata >= 32'(LAG_MIN)) & (ctl_hwdata <= 32'(LAG_MAX));
-  assign lag_error    = lag_write & (pair_en_q[lag_pair] | ~lag_value_ok);
+  assign lag_refuse   = lag_index & (pair_en_q[lag_pair] | ~lag_value_ok);
+  assign lag_error    = lag_write & refuse_q;
 
   // A shadow table with a commit pending refuses writes, so that the table
   // copied at the wrap is the one that was committed.
@@ -290,6 +299,11 @@
         phase_q <= PHASE_ERROR;
         ready_q <= 1'b0;
         resp_q  <= 1'b1;
+      end else if (accept && ctl_hwrite && address_lag) begin
+        phase_q <= PHASE_LAG;
+        ready_q <= 1'b0;
+        resp_q  <= 1'b0;
+        index_q <= address_index;
       end else if (accept && ctl_hwrite) begin
         ready_q <= 1'b1;
         resp_q  <= 1'b0;
@@ -309,6 +323,20 @@
         ready_q <= 1'b1;
         resp_q  <= 1'b0;
       end
+
+      // the checked LAG write goes on as a plain write in its second cycle
+      if (phase_q == PHASE_LAG) begin
+        phase_q <= PHASE_IDLE;
+        write_q <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hrst_n) begin
+    if (!hrst_n) begin
+      refuse_q <= 1'b0;
+    end else if (phase_q == PHASE_LAG) begin
+      refuse_q <= lag_refuse;
     end
   end
 
