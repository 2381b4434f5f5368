diff --git a/rtl/ctl_regs.sv b/rtl/ctl_regs.sv
index a8cf946..da3f01f 100644
--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -63,7 +63,7 @@ module ctl_regs (
   import lsi_pkg::LAG_MAX;
 
   localparam logic [23:0] ID_PREFIX   = 24'h4C_5349;
-  localparam logic [7:0]  REVISION    = 8'h01;
+  localparam logic [7:0]  REVISION    = 8'h02;
   localparam logic [31:0] TABLE_LO_RESET = 32'hDCED_CEDC;
   localparam logic [31:0] TABLE_HI_RESET = 32'hFEDC_EDCE;
   localparam logic [7:0]  LAG_RESET   = 8'(LAG_MIN);
diff --git a/rtl/pair_cmp.sv b/rtl/pair_cmp.sv
index ace3495..25064c8 100644
--- a/rtl/pair_cmp.sv
+++ b/rtl/pair_cmp.sv
@@ -144,13 +144,26 @@ module pair_cmp
   assign ev_eb_overflow = ev_eb_overflow_in;
   assign ev_tx_drift    = ev_tx_drift_in;
 
+  // Each flag is held one more cycle, so that a sampler on hclk sees every
+  // event. The hold register and the OR stand ahead of the flag register,
+  // which still drives the pin.
+  logic error_event;
+  logic flag_div_held;
+  logic flag_err_held;
+
+  assign error_event = ev_parity | ev_underrun | ev_overrun | ev_eb_overflow | ev_tx_drift | ev_link_reset | ev_ue_in;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      flag_div <= 1'b0;
-      flag_err <= 1'b0;
+      flag_div      <= 1'b0;
+      flag_err      <= 1'b0;
+      flag_div_held <= 1'b0;
+      flag_err_held <= 1'b0;
     end else begin
-      flag_div <= ev_div;
-      flag_err <= ev_parity | ev_underrun | ev_overrun | ev_eb_overflow | ev_tx_drift | ev_link_reset | ev_ue_in;
+      flag_div      <= ev_div | flag_div_held;
+      flag_err      <= error_event | flag_err_held;
+      flag_div_held <= ev_div;
+      flag_err_held <= error_event;
     end
   end
 
