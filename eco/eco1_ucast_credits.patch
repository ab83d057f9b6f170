Release 1.1: the UCAST_CREDITS register (0x01C) and ID revision 02.
Applied by make (eco1-src) with patch -p1 to a copy of rtl/, tb/ and tests/unit/.

diff --git a/rtl/mfa_copy_merge.sv b/rtl/mfa_copy_merge.sv
index 596a0dd..fd9319a 100644
--- a/rtl/mfa_copy_merge.sv
+++ b/rtl/mfa_copy_merge.sv
@@ -23,6 +23,7 @@ module mfa_copy_merge (
   output logic [11:0]  lane_slice,
   output logic [3:0]   lane_epoch,
   input  logic [3:0]   lane_credit,
+  output logic [15:0]  lane_credit_count,
   output logic         idle
 );
 
@@ -206,6 +207,13 @@ module mfa_copy_merge (
     // A credit returned in this cycle counts from the next allocation on, to
     // keep the credit input off the allocator path.
     assign lane_open[l] = lane_load[l] ? credit[1] : credit[0];
+
+    // Count for UCAST_CREDITS, from the thermometer code
+    assign lane_credit_count[4*l+3] = credit[7];
+    assign lane_credit_count[4*l+2] = credit[3] & ~credit[7];
+    assign lane_credit_count[4*l+1] = (credit[1] & ~credit[3]) | (credit[5] & ~credit[7]);
+    assign lane_credit_count[4*l] = (credit[0] & ~credit[1]) | (credit[2] & ~credit[3]) | (credit[4] & ~credit[5])
+      | (credit[6] & ~credit[7]);
   end
 
   always_comb begin
diff --git a/rtl/mfa_output_merge.sv b/rtl/mfa_output_merge.sv
index ab6ac38..326e6d0 100644
--- a/rtl/mfa_output_merge.sv
+++ b/rtl/mfa_output_merge.sv
@@ -45,6 +45,7 @@ module mfa_output_merge (
   input  logic          free1_ready,
   output logic [23:0]   free1_data,
 
+  output logic [15:0]   lane_credit_count,
   output logic          idle
 );
 
@@ -81,6 +82,7 @@ module mfa_output_merge (
     .lane_slice(lane_slice),
     .lane_epoch(lane_epoch),
     .lane_credit({ucast3_credit, ucast2_credit, ucast1_credit, ucast0_credit}),
+    .lane_credit_count(lane_credit_count),
     .idle(copy_idle)
   );
 
diff --git a/rtl/mfa_registers.sv b/rtl/mfa_registers.sv
index 4cc404a..2d6a533 100644
--- a/rtl/mfa_registers.sv
+++ b/rtl/mfa_registers.sv
@@ -34,6 +34,7 @@ module mfa_registers (
   input  logic         merge_idle,
   input  logic         dispatcher_empty,
   input  logic         elig_seen,
+  input  logic [15:0]  lane_credit_count,
 
   output logic         bist_start,
   input  logic         bist_busy,
@@ -44,7 +45,7 @@ module mfa_registers (
   output logic         arrival_hold
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_4101;
+  localparam logic [31:0] ID_VALUE = 32'h4D46_4102;
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CTRL = 10'h001;
@@ -53,6 +54,7 @@ module mfa_registers (
   localparam logic [9:0] ADDRESS_BIST_CTRL = 10'h004;
   localparam logic [9:0] ADDRESS_BIST_FAIL = 10'h005;
   localparam logic [9:0] ADDRESS_BIST_CYCLES = 10'h006;
+  localparam logic [9:0] ADDRESS_UCAST_CREDITS = 10'h007;
   localparam logic [9:0] ADDRESS_DBG_QUEUE = 10'h008;
   localparam logic [9:0] ADDRESS_DBG_STATE = 10'h009;
   localparam logic [9:0] ADDRESS_DBG_RESIDUE_LO = 10'h00A;
@@ -195,6 +197,8 @@ module mfa_registers (
       ADDRESS_BIST_CTRL: read_data = {31'd0, bist_busy};
       ADDRESS_BIST_FAIL: read_data = bist_fail;
       ADDRESS_BIST_CYCLES: read_data = {16'd0, bist_cycles};
+      ADDRESS_UCAST_CREDITS: read_data = {4'd0, lane_credit_count[15:12], 4'd0, lane_credit_count[11:8],
+        4'd0, lane_credit_count[7:4], 4'd0, lane_credit_count[3:0]};
       ADDRESS_DBG_QUEUE: read_data = {21'd0, dbg_queue};
       ADDRESS_DBG_STATE: read_data = dbg_state;
       ADDRESS_DBG_RESIDUE_LO: read_data = dbg_residue[31:0];
diff --git a/rtl/mfa_top.sv b/rtl/mfa_top.sv
index b975947..3826dd4 100644
--- a/rtl/mfa_top.sv
+++ b/rtl/mfa_top.sv
@@ -209,7 +209,8 @@ module mfa_top (
   );
 
   // Output merge
-  logic merge_idle;
+  logic        merge_idle;
+  logic [15:0] lane_credit_count;
 
   mfa_output_merge u_output_merge (
     .clk(clk),
@@ -248,6 +249,7 @@ module mfa_top (
     .free1_valid(free1_valid),
     .free1_ready(free1_ready),
     .free1_data(free1_data),
+    .lane_credit_count(lane_credit_count),
     .idle(merge_idle)
   );
 
@@ -322,6 +324,7 @@ module mfa_top (
     .merge_idle(merge_idle),
     .dispatcher_empty(dispatcher_empty),
     .elig_seen(elig_seen),
+    .lane_credit_count(lane_credit_count),
     .bist_start(bist_start),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
diff --git a/tests/unit/apb_tb.sv b/tests/unit/apb_tb.sv
index 1c2a87e..da80f03 100644
--- a/tests/unit/apb_tb.sv
+++ b/tests/unit/apb_tb.sv
@@ -132,6 +132,7 @@ module apb_tb;
   logic [15:0]  bist_cycles = '0;
   logic [31:0]  bist_fail = '0;
   logic         arrival_hold;
+  logic [15:0]  lane_credit_count = 16'h0158;
 
   mfa_registers u_registers (
     .clk(clk),
@@ -157,6 +158,7 @@ module apb_tb;
     .merge_idle(merge_idle),
     .dispatcher_empty(dispatcher_empty),
     .elig_seen(elig_seen),
+    .lane_credit_count(lane_credit_count),
     .bist_start(bist_start),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
@@ -336,7 +338,7 @@ module apb_tb;
 
     // Reset values
     $display("%0t: reset values", $time);
-    expect_read(ID, 32'h4D46_4101);
+    expect_read(ID, 32'h4D46_4102);
     expect_read(CTRL, 32'h0);
     expect_read(SWEEP, 32'h310);
     expect_read(BIST_CTRL, 32'h0);
@@ -369,7 +371,7 @@ module apb_tb;
 
     // Read-only registers ignore writes without an error
     expect_write(ID, 32'h1234_5678, 1'b0);
-    expect_read(ID, 32'h4D46_4101);
+    expect_read(ID, 32'h4D46_4102);
     expect_write(STATUS, 32'hFFFF_FFFF, 1'b0);
     expect_write(BIST_FAIL, 32'hFFFF_FFFF, 1'b0);
     expect_write(BIST_CYCLES, 32'hFFFF_FFFF, 1'b0);
@@ -380,15 +382,22 @@ module apb_tb;
     expect_read(DBG_RESIDUE_LO, 32'h0);
     expect_read(DBG_RESIDUE_HI, 32'h0);
 
+    // Lane credit counts, each lane's field apart, and a write ignored
+    $display("%0t: lane credit counts", $time);
+    expect_read(12'h01C, 32'h0001_0508);
+    expect_write(12'h01C, 32'hFFFF_FFFF, 1'b0);
+    lane_credit_count = 16'h8765;
+    expect_read(12'h01F, 32'h0807_0605);
+    lane_credit_count = 16'h0158;
+
     // Unmapped addresses, with bits 1:0 of the address ignored
     $display("%0t: unmapped addresses", $time);
-    expect_error_read(12'h01C);
     expect_error_read(12'h030);
     expect_error_read(12'hFFC);
-    expect_error_read(12'h01F);
-    expect_write(12'h01C, 32'h1, 1'b1);
+    expect_error_read(12'h033);
+    expect_write(12'h030, 32'h1, 1'b1);
     expect_write(12'h400, 32'h1, 1'b1);
-    expect_read(12'h003, 32'h4D46_4101);
+    expect_read(12'h003, 32'h4D46_4102);
     expect_read(12'h00A, 32'h0);
 
     // Status, one bit at a time
@@ -498,7 +507,7 @@ module apb_tb;
 
     // An access in the first cycle after rst_n ends is refused or carried out
     access(1'b0, ID, '0);
-    if (abandoned || !((read_error && read_data == '0) || (!read_error && read_data == 32'h4D46_4101))) begin
+    if (abandoned || !((read_error && read_data == '0) || (!read_error && read_data == 32'h4D46_4102))) begin
       $error("first read after rst_n: %h error %b", read_data, read_error);
       errors++;
     end
@@ -525,7 +534,7 @@ module apb_tb;
         access(1'b0, ID, '0);
         if (read_error && read_data == '0) begin
           cut_reads++;
-        end else if (read_error || read_data != 32'h4D46_4101) begin
+        end else if (read_error || read_data != 32'h4D46_4102) begin
           $error("read across rst_n at %0d: %h error %b", offset, read_data, read_error);
           errors++;
         end
@@ -540,7 +549,7 @@ module apb_tb;
         errors++;
       end
       rsp_enable = 1'b1;
-      expect_read(ID, 32'h4D46_4101);
+      expect_read(ID, 32'h4D46_4102);
       expect_read(DBG_QUEUE, 32'h0);
       expect_write(DBG_QUEUE, 32'(key), 1'b0);
       expect_read(DBG_STATE, state_of(key));
@@ -569,7 +578,7 @@ module apb_tb;
       access(1'b1, DBG_QUEUE, 32'(old_key));
       wait fork;
       @(negedge pclk);
-      expect_read(ID, 32'h4D46_4101);
+      expect_read(ID, 32'h4D46_4102);
       expect_write(DBG_QUEUE, 32'(new_key), 1'b0);
       expect_read(DBG_QUEUE, 32'(new_key));
       expect_read(DBG_STATE, state_of(new_key));
@@ -588,7 +597,7 @@ module apb_tb;
       end
     join
     wait_core_active();
-    expect_read(ID, 32'h4D46_4101);
+    expect_read(ID, 32'h4D46_4102);
     expect_read(DBG_QUEUE, 32'h0);
 
     if (errors == 0) begin
