diff --git a/tb/lsi_ref.sv b/tb/lsi_ref.sv
index 5a96107..3fca65b 100644
--- a/tb/lsi_ref.sv
+++ b/tb/lsi_ref.sv
@@ -116,7 +116,8 @@ module lsi_ref (
   // ==========================================================================
   // Control port registers
   // ==========================================================================
-  typedef enum int {K_NONE, K_WRITE, K_READ, K_READ_WAIT, K_ERR1, K_ERR2, K_LAG, K_SLOT} kind_t;
+  // A word write to LAGn spends K_LAG_WAIT, then K_LAG_DONE or the two ERROR cycles.
+  typedef enum int {K_NONE, K_WRITE, K_READ, K_READ_WAIT, K_ERR1, K_ERR2, K_LAG_WAIT, K_LAG_DONE, K_SLOT} kind_t;
 
   kind_t       dp_kind;
   logic        hreadyout_r;
@@ -149,6 +150,11 @@ module lsi_ref (
     return a == 12'h010 || a == 12'h014 || a == 12'h018;
   endfunction
 
+  // the refusal bit registered at the end of the wait state
+  function automatic bit lag_refused(input logic [11:0] a, input logic [31:0] v);
+    return pair_en[(a - 12'h010) >> 2] || !lag_ok(v);
+  endfunction
+
   function automatic bit is_shadow(input logic [11:0] a);
     return a >= 12'h100 && a <= 12'h114;
   endfunction
@@ -204,15 +210,14 @@ module lsi_ref (
     end else begin
       automatic kind_t       next_kind = K_NONE;
       automatic bit          wrote     = 1'b0;
-      automatic logic [2:0]  en        = pair_en;
       automatic logic [63:0] rv;
 
       // write of the data phase that ends here
-      if (hclk_sync && (dp_kind == K_WRITE || (dp_kind == K_LAG && lag_ok(ctl_hwdata)) ||
+      if (hclk_sync && (dp_kind == K_WRITE || dp_kind == K_LAG_DONE ||
                         (dp_kind == K_SLOT && !slot_refused(dp_addr)))) begin
         wrote = 1'b1;
         case (dp_addr)
-          12'h004: begin pair_en <= ctl_hwdata[2:0]; en = ctl_hwdata[2:0]; end
+          12'h004: pair_en <= ctl_hwdata[2:0];
           12'h008: begin
             status_clr_val <= ctl_hwdata[14:0];
             status_clr_tog <= ~status_clr_tog;
@@ -239,9 +244,10 @@ module lsi_ref (
       end
 
       // next data phase
-      if (dp_kind == K_ERR1 || (dp_kind == K_LAG && !lag_ok(ctl_hwdata)) ||
-          (dp_kind == K_SLOT && slot_refused(dp_addr)))
+      if (dp_kind == K_ERR1 || (dp_kind == K_SLOT && slot_refused(dp_addr)))
         next_kind = K_ERR2;
+      else if (dp_kind == K_LAG_WAIT)
+        next_kind = lag_refused(dp_addr, ctl_hwdata) ? K_ERR1 : K_LAG_DONE;
       else if (dp_kind == K_READ_WAIT)
         next_kind = K_READ;
       else if (ctl_hsel && ctl_hready && ctl_htrans[1]) begin
@@ -249,7 +255,7 @@ module lsi_ref (
         if (ctl_hsize != 3'd2 || ctl_haddr[1:0] != 2'b00 || !mapped(ctl_haddr))
           next_kind = K_ERR1;
         else if (ctl_hwrite && is_lag(ctl_haddr))
-          next_kind = en[(ctl_haddr - 12'h010) >> 2] ? K_ERR1 : K_LAG;
+          next_kind = K_LAG_WAIT;
         else if (ctl_hwrite && is_shadow(ctl_haddr))
           next_kind = K_SLOT;
         else if (ctl_hwrite)
@@ -262,7 +268,7 @@ module lsi_ref (
       dp_kind <= next_kind;
 
       // outputs of the next cycle
-      hreadyout_r     <= !(next_kind == K_READ_WAIT || next_kind == K_ERR1);
+      hreadyout_r     <= !(next_kind == K_READ_WAIT || next_kind == K_ERR1 || next_kind == K_LAG_WAIT);
       hresp_r         <= next_kind == K_ERR1 || next_kind == K_ERR2;
       ctl_hrdata_mask <= '0;
       if (next_kind == K_READ) begin
@@ -273,13 +279,12 @@ module lsi_ref (
     end
   end
 
-  // lag and shadow writes are decided inside the data phase
-  logic lag_error_now;
+  // a shadow write is decided inside its data phase
+  logic slot_error_now;
 
-  assign lag_error_now   = (dp_kind == K_LAG && !lag_ok(ctl_hwdata)) ||
-                           (dp_kind == K_SLOT && slot_refused(dp_addr));
-  assign ctl_hreadyout_p = hreadyout_r && !lag_error_now;
-  assign ctl_hresp_p     = hresp_r || lag_error_now;
+  assign slot_error_now  = dp_kind == K_SLOT && slot_refused(dp_addr);
+  assign ctl_hreadyout_p = hreadyout_r && !slot_error_now;
+  assign ctl_hresp_p     = hresp_r || slot_error_now;
 
   // ==========================================================================
   // Target data phases, as the targets see them
diff --git a/tb/lsi_tb.sv b/tb/lsi_tb.sv
index d0e9003..134ef0f 100644
--- a/tb/lsi_tb.sv
+++ b/tb/lsi_tb.sv
@@ -638,6 +638,67 @@ module lsi_tb;
     dma_driven++;
   end
 
+  // ==========================================================================
+  // Control port write data
+  // ==========================================================================
+  // The master gives the write data with its address phase (ctl_wnext), and
+  // HWDATA is driven here from what the bus does. It holds the data through
+  // every cycle of a write's data phase, wait states and ERROR cycles
+  // included. Every other cycle gets a new value of the other LAG range class
+  // with another low byte, so that a design that samples HWDATA in the wrong
+  // cycle takes another decision or another lag.
+  logic [31:0] ctl_wnext  = '0;
+  bit          ctl_wphase = 1'b0;
+  logic [11:0] ctl_waddr  = '0;
+  logic [31:0] ctl_wvalue = '0;
+  int          ctl_wcycle = 0;
+
+  function automatic logic [31:0] other_value(input logic [31:0] v);
+    logic [31:0] x;
+    if (v >= 32'd16 && v <= 32'd240) begin
+      x = $urandom;
+      x[8 + $urandom_range(0, 23)] = 1'b1;
+      if (x[7:0] == v[7:0])
+        x[7:0] = ~v[7:0];
+    end else begin
+      x = 32'($urandom_range(16, 240));
+      if (x[7:0] == v[7:0])
+        x = x == 32'd240 ? 32'd16 : x + 1;
+    end
+    return x;
+  endfunction
+
+  task automatic data_step();
+    bit write_address;
+    write_address = ctl_hsel === 1'b1 && ctl_htrans[1] === 1'b1 && ctl_hwrite === 1'b1;
+    if (ctl_hready === 1'b1) begin
+      ctl_wphase = write_address;
+      ctl_wcycle = 0;
+      if (write_address) begin
+        ctl_waddr  = ctl_haddr;
+        ctl_wvalue = ctl_wnext;
+      end
+    end else
+      ctl_wcycle++;
+
+    // after the master has driven its next address phase
+    #0.7;
+    write_address = ctl_hsel === 1'b1 && ctl_htrans[1] === 1'b1 && ctl_hwrite === 1'b1;
+    if (ctl_wphase)
+      ctl_hwdata = ctl_wvalue;
+    else
+      ctl_hwdata = other_value(write_address ? ctl_wnext : ctl_wvalue);
+  endtask
+
+  // the port runs on core_clk in test mode, with hclk held
+  always @(posedge hclk)
+    if (!test_mode)
+      data_step();
+
+  always @(posedge core_clk)
+    if (test_mode)
+      data_step();
+
   // ==========================================================================
   // Control port master
   // ==========================================================================
@@ -654,11 +715,11 @@ module lsi_tb;
     ctl_htrans = NONSEQ;
     ctl_hwrite = write;
     ctl_hsize  = size;
+    ctl_wnext  = wdata;
     do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
     #0.5;
     ctl_hsel   = 1'b0;
     ctl_htrans = IDLE;
-    ctl_hwdata = wdata;
     do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
     rdata = ctl_hrdata;
     err   = ctl_hresp;
@@ -714,11 +775,11 @@ module lsi_tb;
     ctl_htrans = NONSEQ;
     ctl_hwrite = 1'b1;
     ctl_hsize  = 3'd2;
+    ctl_wnext  = d;
     do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
     #0.5;
     ctl_haddr  = ar;
     ctl_hwrite = 1'b0;
-    ctl_hwdata = d;
     do @(posedge hclk); while (ctl_hreadyout !== 1'b1);
     #0.5;
     ctl_hsel   = 1'b0;
@@ -735,6 +796,106 @@ module lsi_tb;
       fail($sformatf("read of %h after a write got ERROR", ar));
   endtask
 
+  // ---- back-to-back transfers ------------------------------------------------
+  // Each address phase after the first is driven in the data phase of the one
+  // before and held while HREADY is 0, through ERROR cycles too. seq_resp
+  // keeps one letter per data-phase cycle: W wait, O done, E and e the two
+  // ERROR cycles.
+  typedef struct {
+    logic [11:0] addr;
+    bit          write;
+    logic [2:0]  size;
+    logic [31:0] data;
+  } ctl_op_t;
+
+  ctl_op_t     seq_ops   [$];
+  string       seq_resp  [$];
+  logic [31:0] seq_rdata [$];
+  int          seq_checked = 0;
+
+  task automatic seq_wr(input logic [11:0] a, input logic [31:0] d, input logic [2:0] size = 3'd2);
+    seq_ops.push_back('{a, 1'b1, size, d});
+  endtask
+
+  task automatic seq_rd(input logic [11:0] a);
+    seq_ops.push_back('{a, 1'b0, 3'd2, 32'd0});
+  endtask
+
+  task automatic seq_drive(input int i);
+    ctl_hsel   = 1'b1;
+    ctl_haddr  = seq_ops[i].addr;
+    ctl_htrans = NONSEQ;
+    ctl_hwrite = seq_ops[i].write;
+    ctl_hsize  = seq_ops[i].size;
+    ctl_wnext  = seq_ops[i].data;
+  endtask
+
+  task automatic seq_run();
+    int issued = 0;
+    int open   = -1;
+    int edges  = 0;
+    seq_resp.delete();
+    seq_rdata.delete();
+    foreach (seq_ops[i]) begin
+      seq_resp.push_back("");
+      seq_rdata.push_back('0);
+    end
+    @(posedge hclk);
+    #0.5;
+    seq_drive(0);
+    while (open >= 0 || issued < seq_ops.size()) begin
+      bit taken;
+      @(posedge hclk);
+      edges++;
+      if (open >= 0) begin
+        case ({ctl_hreadyout, ctl_hresp})
+          2'b00:   seq_resp[open] = {seq_resp[open], "W"};
+          2'b10:   seq_resp[open] = {seq_resp[open], "O"};
+          2'b01:   seq_resp[open] = {seq_resp[open], "E"};
+          2'b11:   seq_resp[open] = {seq_resp[open], "e"};
+          default: seq_resp[open] = {seq_resp[open], "x"};
+        endcase
+        if (ctl_hreadyout === 1'b1) begin
+          seq_rdata[open] = ctl_hrdata;
+          open = -1;
+        end
+      end
+      taken = ctl_hreadyout === 1'b1 && issued < seq_ops.size();
+      if (taken) begin
+        open = issued;
+        issued++;
+        #0.5;
+        if (issued < seq_ops.size())
+          seq_drive(issued);
+        else begin
+          ctl_hsel   = 1'b0;
+          ctl_htrans = IDLE;
+        end
+      end
+      if (edges > 400) begin
+        fail("control port sequence did not finish");
+        break;
+      end
+    end
+    ctl_hsel   = 1'b0;
+    ctl_htrans = IDLE;
+    seq_ops.delete();
+  endtask
+
+  // the response letters of transfer i, and the read data where one is given
+  task automatic seq_expect(input int i, input string letters, input string what);
+    seq_checked++;
+    if (seq_resp[i] != letters)
+      fail($sformatf("%s: response %s, expected %s", what, seq_resp[i], letters));
+  endtask
+
+  task automatic seq_expect_read(input int i, input string letters, input logic [31:0] mask,
+                                 input logic [31:0] value, input string what);
+    seq_expect(i, letters, what);
+    if ((seq_rdata[i] & mask) !== (value & mask))
+      fail($sformatf("%s: read %h, expected %h under mask %h", what, seq_rdata[i], value, mask));
+  endtask
+
   // one transfer timed by core_clk, for test mode with hclk held still
   task automatic ctl_xfer_core(input logic [11:0] a, input bit write, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit err);
@@ -746,6 +907,7 @@ module lsi_tb;
     ctl_htrans = NONSEQ;
     ctl_hwrite = write;
     ctl_hsize  = 3'd2;
+    ctl_wnext  = wdata;
     do begin
       @(posedge core_clk);
       edges++;
@@ -753,7 +915,6 @@ module lsi_tb;
     #0.5;
     ctl_hsel   = 1'b0;
     ctl_htrans = IDLE;
-    ctl_hwdata = wdata;
     do begin
       @(posedge core_clk);
       edges++;
@@ -1024,11 +1185,19 @@ module lsi_tb;
   // enable pairs and wait until each new trace has sent its start request
   task automatic enable_pairs(input logic [2:0] mask, input logic [2:0] keep = 3'b000);
     int prior [3];
+    sot_counts(prior);
+    wr(CTRL, mask | keep);
+    await_traces(mask & ~keep, prior);
+  endtask
+
+  task automatic sot_counts(output int prior [3]);
     for (int n = 0; n < 3; n++)
       prior[n] = link_get(n, "sot_sent");
-    wr(CTRL, mask | keep);
+  endtask
+
+  task automatic await_traces(input logic [2:0] mask, input int prior [3]);
     for (int n = 0; n < 3; n++)
-      if (mask[n] && !keep[n]) begin
+      if (mask[n]) begin
         int guard = 0;
         while (link_get(n, "sot_sent") == prior[n] && guard < 2000) begin
           cycles(1);
@@ -1971,6 +2140,98 @@ module lsi_tb;
     cycles(30);
 
     ctl_reset_traffic();
+    lag_reset_cases();
+  endtask
+
+  // An hclk reset pulse that falls `cut_offset` ns into data-phase cycle
+  // cut_cycle of a write to cut_addr, beside the master
+  bit          cut_armed  = 1'b0;
+  logic [11:0] cut_addr   = '0;
+  int          cut_cycle  = 0;
+  real         cut_offset = 0.0;
+
+  always begin
+    int edges;
+    wait (cut_armed);
+    edges = 0;
+    do begin
+      @(posedge hclk);
+      #0.1;
+      edges++;
+    end while (!(ctl_wphase && ctl_waddr == cut_addr && ctl_wcycle == cut_cycle) && edges < 20);
+    if (edges >= 20)
+      fail($sformatf("write to %h never reached data-phase cycle %0d", cut_addr, cut_cycle));
+    reset_pulse(1'b0, 6, cut_offset - 0.1, period / 2.0 + 0.3);
+    cut_armed = 1'b0;
+  end
+
+  // The first queued transfer, a write, is cut by the reset. The second waits
+  // through the reset and is taken in the first cycle after it.
+  task automatic seq_run_cut(input int k, input real offset);
+    cut_addr   = seq_ops[0].addr;
+    cut_cycle  = k;
+    cut_offset = offset;
+    cut_armed  = 1'b1;
+    seq_run();
+    wait (!cut_armed);
+    wait (!pulse_busy);
+  endtask
+
+  // hrst_n in the wait state or the ERROR cycles of a word write to LAGn
+  task automatic lag_reset_cases();
+    wr(CTRL, 32'h0);
+    cycles(20);
+
+    // accepted write, cut in its wait state
+    seq_wr(LAG0, 32'd85);
+    seq_wr(LAG0 + 4, 32'd102);
+    seq_rd(LAG0 + 4);
+    seq_run_cut(0, 3.1);
+    seq_expect(1, "WO", "LAG1 write taken first after hclk reset in a LAG wait state");
+    seq_expect_read(2, "WO", 32'hFF, 32'd102, "LAG1 read right after it");
+    expect_lags(16, 102, 16, "after hclk reset in the wait state of a LAG0 write");
+
+    // accepted write, cut late in its wait state
+    seq_wr(LAG0 + 8, 32'd86);
+    seq_rd(LAG0 + 8);
+    seq_run_cut(0, 14.6);
+    seq_expect_read(1, "O", 32'hFF, 32'd16, "LAG2 read taken first after hclk reset late in its wait state");
+    expect_lags(16, 16, 16, "after hclk reset late in the wait state of a LAG2 write");
+
+    // accepted write, cut in its last cycle, so its data phase ends on the first edge of the reset
+    seq_wr(LAG0, 32'd87);
+    seq_wr(LAG0 + 4, 32'h20, 3'd0);
+    seq_wr(LAG0 + 4, 32'd103);
+    seq_rd(LAG0);
+    seq_run_cut(1, 2.2);
+    seq_expect(1, "Ee", "LAG1 byte write taken first after hclk reset in a LAG write");
+    seq_expect(2, "WO", "LAG1 word write behind it");
+    seq_expect_read(3, "WO", 32'hFF, 32'd16, "LAG0 read after its write was cut");
+    expect_lags(16, 103, 16, "after hclk reset in the last cycle of a LAG0 write");
+
+    // refused write with pair 0 enabled, cut in its first ERROR cycle. The
+    // reset clears the enable, so the next write is taken.
+    wr(CTRL, 32'h1);
+    cycles(20);
+    seq_wr(LAG0, 32'd88);
+    seq_wr(LAG0, 32'd89);
+    seq_rd(LAG0);
+    seq_run_cut(1, 4.0);
+    seq_expect(1, "WO", "LAG0 write taken first after hclk reset in a refused LAG write");
+    seq_expect_read(2, "WO", 32'hFF, 32'd89, "LAG0 read right after it");
+    expect_reg(CTRL, 32'h7, 32'h0, "CTRL after hclk reset in a refused LAG write");
+    expect_lags(89, 16, 16, "after hclk reset in a refused LAG0 write");
+
+    // out-of-range write, cut in its wait state
+    seq_wr(LAG0 + 8, 32'd300);
+    seq_wr(LAG0 + 8, 32'd90);
+    seq_rd(LAG0 + 8);
+    seq_run_cut(0, 7.5);
+    seq_expect(1, "WO", "LAG2 write taken first after hclk reset in an out-of-range write");
+    seq_expect_read(2, "WO", 32'hFF, 32'd90, "LAG2 read right after it");
+    expect_lags(16, 16, 90, "after hclk reset in an out-of-range LAG2 write");
+    cycles(20);
+    $display("reset_ctl: %0d control-port responses checked around hclk resets in LAG writes", seq_checked);
   endtask
 
   // the active table of target k as the model holds it
@@ -2755,6 +3016,217 @@ module lsi_tb;
       end
     if (dma_checked < 1000)
       fail("too few DMA words checked");
+
+    lag_port_cases();
+
+    // every IRQ_EN bit set with STATUS clear: ctl_irq stays low
+    wr(STATUS, 32'h7FFF);
+    cycles(8);
+    expect_reg(STATUS, 32'h7FFF, 32'h0, "STATUS cleared with traffic off");
+    wr(IRQ_EN, 32'h7FFF);
+    repeat (4) @(posedge hclk);
+    if (ctl_irq !== 1'b0)
+      fail("ctl_irq high with every IRQ_EN bit set and STATUS clear");
+    wr(IRQ_EN, 32'h0);
+  endtask
+
+  task automatic expect_lags(input int l0, input int l1, input int l2, input string what);
+    expect_reg(LAG0,     32'hFF, l0, {"LAG0 ", what});
+    expect_reg(LAG0 + 4, 32'hFF, l1, {"LAG1 ", what});
+    expect_reg(LAG0 + 8, 32'hFF, l2, {"LAG2 ", what});
+  endtask
+
+  // Word writes to LAGn, each checked cycle by cycle: a wait state, then OKAY
+  // or the two ERROR cycles. Traffic is off whenever a pair is enabled here.
+  task automatic lag_port_cases();
+    int          prior [3];
+    logic [31:0] d;
+    logic [31:0] refused [$];
+    logic [31:0] accepted [$];
+    expect_reg(CTRL, 32'h7, 32'h7, "pairs before the LAG cases");
+    expect_lags(16, 16, 16, "before the LAG cases");
+
+    // every pair enabled: refused after the wait state, whatever the value
+    seq_wr(LAG0, 32'd32);
+    seq_wr(LAG0 + 4, 32'd100);
+    seq_wr(LAG0 + 8, 32'd240);
+    seq_wr(LAG0 + 4, 32'd16);
+    seq_wr(LAG0, 32'h8000_0020);
+    seq_wr(LAG0 + 8, 32'd241);
+    seq_run();
+    for (int i = 0; i < 6; i++)
+      seq_expect(i, "WEe", $sformatf("LAG write %0d with every pair enabled", i));
+    expect_lags(16, 16, 16, "after writes with every pair enabled");
+
+    // CTRL clears pair 1, then LAG writes directly behind it
+    seq_wr(CTRL, 32'h5);
+    seq_wr(LAG0 + 4, 32'd48);
+    seq_wr(LAG0, 32'd48);
+    seq_wr(LAG0 + 8, 32'd48);
+    seq_run();
+    seq_expect(0, "O", "CTRL write clearing pair 1");
+    seq_expect(1, "WO", "LAG1 write right behind CTRL clearing pair 1");
+    seq_expect(2, "WEe", "LAG0 write with pair 0 enabled");
+    seq_expect(3, "WEe", "LAG2 write with pair 2 enabled");
+    expect_lags(16, 48, 16, "after CTRL then LAG");
+
+    // CTRL sets pair 1 again, then LAG1 directly behind it
+    cycles(20);
+    sot_counts(prior);
+    seq_wr(CTRL, 32'h7);
+    seq_wr(LAG0 + 4, 32'd64);
+    seq_run();
+    seq_expect(0, "O", "CTRL write setting pair 1");
+    seq_expect(1, "WEe", "LAG1 write right behind CTRL setting pair 1");
+    traffic(1'b1, 3'b111, 50, 20, 2);
+    await_traces(3'b010, prior);
+    traffic(1'b0);
+    cycles(40);
+    expect_lags(16, 48, 16, "after CTRL enable then LAG");
+
+    // LAG then CTRL: CTRL's address phase waits through the LAG wait state
+    seq_wr(LAG0, 32'd80);
+    seq_wr(CTRL, 32'h6);
+    seq_run();
+    seq_expect(0, "WEe", "LAG0 write ahead of CTRL clearing pair 0");
+    seq_expect(1, "O", "CTRL write clearing pair 0 behind a LAG write");
+    expect_reg(CTRL, 32'h7, 32'h6, "CTRL behind a refused LAG write");
+    cycles(20);
+    sot_counts(prior);
+    seq_wr(LAG0, 32'd80);
+    seq_wr(CTRL, 32'h7);
+    seq_run();
+    seq_expect(0, "WO", "LAG0 write ahead of CTRL setting pair 0");
+    seq_expect(1, "O", "CTRL write setting pair 0 behind a LAG write");
+
+    // replay at the new lags
+    traffic(1'b1, 3'b111, 50, 20, 2);
+    await_traces(3'b001, prior);
+    cycles(700);
+    traffic(1'b0);
+    cycles(40);
+    expect_lags(80, 48, 16, "after LAG then CTRL enable");
+    expect_no_overrun_drift("replay at lags 80, 48 and 16");
+    expect_reg(STATUS, 32'h0FFF, 32'h0, "replay at lags 80, 48 and 16");
+    wr(CTRL, 32'h0);
+    cycles(20);
+
+    // range bounds and high bits on each register. Each accepted value is read
+    // directly after its write, and each refused one after a write elsewhere.
+    accepted = '{32'd16, 32'd17, 32'h80, 32'hA5, 32'd239, 32'd240};
+    refused  = '{32'd15, 32'd241, 32'd0, 32'h0F, 32'hFF, 32'hF1, 32'h100, 32'h110, 32'h1F0,
+                 32'h120, 32'h8000_0020, 32'hFFFF_FF20, 32'hFFFF_FFFF};
+    for (int b = 8; b < 32; b++)
+      refused.push_back((32'd1 << b) | 32'h20);
+    for (int n = 0; n < 3; n++) begin
+      automatic logic [11:0] a = LAG0 + 12'(4 * n);
+      foreach (accepted[i]) begin
+        seq_wr(a, accepted[i]);
+        seq_rd(a);
+      end
+      seq_run();
+      foreach (accepted[i]) begin
+        seq_expect(2 * i, "WO", $sformatf("LAG%0d write of %0d", n, accepted[i]));
+        seq_expect_read(2 * i + 1, "WO", 32'hFF, accepted[i],
+                        $sformatf("LAG%0d read right after writing %0d", n, accepted[i]));
+      end
+      foreach (refused[i]) begin
+        seq_wr(a, refused[i]);
+        seq_wr(IRQ_EN, 32'h0);
+        seq_rd(a);
+      end
+      seq_run();
+      foreach (refused[i]) begin
+        seq_expect(3 * i, "WEe", $sformatf("LAG%0d write of %h", n, refused[i]));
+        seq_expect(3 * i + 1, "O", "IRQ_EN write behind a refused LAG write");
+        seq_expect_read(3 * i + 2, "WO", 32'hFF, 32'd240,
+                        $sformatf("LAG%0d after a refused write of %h", n, refused[i]));
+      end
+    end
+
+    // byte and halfword writes: the immediate ERROR of release 1.1, no wait state
+    for (int n = 0; n < 3; n++) begin
+      automatic logic [11:0] a = LAG0 + 12'(4 * n);
+      automatic logic [7:0]  v = 8'(32 + n);
+      seq_wr(a, 32'h20, 3'd0);
+      seq_wr(a, 32'h20, 3'd1);
+      seq_wr(a + 1, 32'h20, 3'd0);
+      seq_wr(a + 2, 32'h20, 3'd1);
+      seq_wr(a, 32'h20, 3'd3);
+      seq_wr(a, v);
+      seq_wr(a + 3, 32'h20, 3'd0);
+      seq_wr(a + 1, 32'h20);
+      seq_wr(IRQ_EN, 32'h0);
+      seq_rd(a);
+      seq_run();
+      for (int i = 0; i < 5; i++)
+        seq_expect(i, "Ee", $sformatf("LAG%0d write %0d of a byte, halfword or doubleword", n, i));
+      seq_expect(5, "WO", $sformatf("LAG%0d word write between narrow writes", n));
+      seq_expect(6, "Ee", $sformatf("LAG%0d byte write at offset 3", n));
+      seq_expect(7, "Ee", $sformatf("LAG%0d misaligned word write", n));
+      seq_expect(8, "O", "IRQ_EN write behind narrow LAG writes");
+      seq_expect_read(9, "WO", 32'hFF, v, $sformatf("LAG%0d after narrow writes", n));
+    end
+    seq_wr(12'h01C, 32'h20);
+    seq_wr(12'h01C, 32'h20, 3'd0);
+    seq_run();
+    seq_expect(0, "Ee", "word write to the unmapped word after LAG2");
+    seq_expect(1, "Ee", "byte write to the unmapped word after LAG2");
+    expect_lags(32, 33, 34, "after narrow writes");
+
+    // back-to-back word writes, accepted and refused, and reads right behind them
+    seq_wr(LAG0, 32'h21);
+    seq_wr(LAG0 + 4, 32'h22);
+    seq_wr(LAG0 + 8, 32'h23);
+    seq_wr(LAG0, 32'h24);
+    seq_wr(LAG0 + 4, 32'h05);
+    seq_wr(LAG0 + 8, 32'h26);
+    seq_wr(LAG0 + 8, 32'h1_0026);
+    seq_wr(LAG0 + 4, 32'h27);
+    seq_rd(LAG0 + 4);
+    seq_wr(LAG0 + 8, 32'h28);
+    seq_rd(LAG0);
+    seq_wr(LAG0, 32'h29);
+    seq_rd(CTRL);
+    seq_run();
+    seq_expect(0, "WO", "first of back-to-back LAG writes");
+    seq_expect(1, "WO", "second of back-to-back LAG writes");
+    seq_expect(2, "WO", "third of back-to-back LAG writes");
+    seq_expect(3, "WO", "LAG0 written again behind LAG2");
+    seq_expect(4, "WEe", "refused LAG1 write between accepted ones");
+    seq_expect(5, "WO", "LAG2 write behind a refused one");
+    seq_expect(6, "WEe", "LAG2 write of 0x10026 behind an accepted one");
+    seq_expect(7, "WO", "LAG1 write behind a refused one");
+    seq_expect_read(8, "WO", 32'hFF, 32'h27, "LAG1 read right after its write");
+    seq_expect(9, "WO", "LAG2 write behind a read");
+    seq_expect_read(10, "WO", 32'hFF, 32'h24, "LAG0 read right after a LAG2 write");
+    seq_expect(11, "WO", "LAG0 write behind a read");
+    seq_expect_read(12, "WO", 32'h7, 32'h0, "CTRL read right after a LAG0 write");
+    expect_lags(32'h29, 32'h27, 32'h28, "after back-to-back writes");
+
+    // LAG writes while the commit of table 0 is pending. The sequence takes 24
+    // core cycles, so it starts right after a wrap to end before the wrap that
+    // takes the commit.
+    rd(SLOT0_LO, d);
+    do @(posedge hclk); while (slot_p > 5'd2);
+    seq_wr(SLOT_COMMIT, 32'h1);
+    seq_wr(LAG0, 32'h50);
+    seq_wr(SLOT0_LO, d);
+    seq_wr(LAG0 + 4, 32'hF1);
+    seq_wr(SLOT0_LO + 4, d);
+    seq_wr(LAG0 + 8, 32'h52);
+    seq_run();
+    seq_expect(0, "O", "SLOT_COMMIT write ahead of LAG writes");
+    seq_expect(1, "WO", "LAG0 write with a commit pending");
+    seq_expect(2, "Ee", "shadow write with its commit pending, behind a LAG write");
+    seq_expect(3, "WEe", "LAG1 write of 241 with a commit pending");
+    seq_expect(4, "Ee", "shadow write with its commit pending, behind a refused LAG write");
+    seq_expect(5, "WO", "LAG2 write with a commit pending");
+    cycles(80);
+    expect_reg(SLOT_COMMIT, 32'h7, 32'h0, "commit landed after the LAG writes");
+    expect_lags(32'h50, 32'h27, 32'h52, "after writes with a commit pending");
+    set_lags(16, 16, 16);
+    $display("bursts_errors: %0d control-port responses checked cycle by cycle", seq_checked);
   endtask
 
   // ==========================================================================
