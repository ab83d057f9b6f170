Release 1.3: STATUS bit 5 credit_err (credit protocol error, write one to clear) and ID revision 03.
Applied by make (eco3-src) with patch -p1 after eco/eco1_ucast_credits.patch, to a copy of rtl/, tb/ and tests/.

diff --git a/rtl/mfa_copy_merge.sv b/rtl/mfa_copy_merge.sv
index fd9319a..d308dd8 100644
--- a/rtl/mfa_copy_merge.sv
+++ b/rtl/mfa_copy_merge.sv
@@ -24,6 +24,7 @@ module mfa_copy_merge (
   output logic [3:0]   lane_epoch,
   input  logic [3:0]   lane_credit,
   output logic [15:0]  lane_credit_count,
+  output logic         credit_lost,
   output logic         idle
 );
 
@@ -149,6 +150,19 @@ module mfa_copy_merge (
     .ordinary_grant(ordinary_grant)
   );
 
+  // A lost return is registered here, next to the counts, and reaches the
+  // register file's flag a cycle later. The credit inputs arrive late in the
+  // cycle and the flag lies across the die, so the two cannot share a cycle.
+  logic [3:0] lane_lost;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_lost <= 1'b0;
+    end else begin
+      credit_lost <= |lane_lost;
+    end
+  end
+
   // Lane registers
   logic [3:0] shrink_pick [4];
   logic [7:0] ordinary_pick [4];
@@ -208,6 +222,9 @@ module mfa_copy_merge (
     // keep the credit input off the allocator path.
     assign lane_open[l] = lane_load[l] ? credit[1] : credit[0];
 
+    // A return while the count is already eight is lost
+    assign lane_lost[l] = lane_credit[l] & credit[7];
+
     // Count for UCAST_CREDITS, from the thermometer code
     assign lane_credit_count[4*l+3] = credit[7];
     assign lane_credit_count[4*l+2] = credit[3] & ~credit[7];
diff --git a/rtl/mfa_output_merge.sv b/rtl/mfa_output_merge.sv
index 326e6d0..4d08a59 100644
--- a/rtl/mfa_output_merge.sv
+++ b/rtl/mfa_output_merge.sv
@@ -46,6 +46,7 @@ module mfa_output_merge (
   output logic [23:0]   free1_data,
 
   output logic [15:0]   lane_credit_count,
+  output logic          credit_lost,
   output logic          idle
 );
 
@@ -83,6 +84,7 @@ module mfa_output_merge (
     .lane_epoch(lane_epoch),
     .lane_credit({ucast3_credit, ucast2_credit, ucast1_credit, ucast0_credit}),
     .lane_credit_count(lane_credit_count),
+    .credit_lost(credit_lost),
     .idle(copy_idle)
   );
 
diff --git a/rtl/mfa_registers.sv b/rtl/mfa_registers.sv
index 2d6a533..615e829 100644
--- a/rtl/mfa_registers.sv
+++ b/rtl/mfa_registers.sv
@@ -35,6 +35,7 @@ module mfa_registers (
   input  logic         dispatcher_empty,
   input  logic         elig_seen,
   input  logic [15:0]  lane_credit_count,
+  input  logic         credit_lost,
 
   output logic         bist_start,
   input  logic         bist_busy,
@@ -45,7 +46,7 @@ module mfa_registers (
   output logic         arrival_hold
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_4102;
+  localparam logic [31:0] ID_VALUE = 32'h4D46_4103;
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CTRL = 10'h001;
@@ -176,6 +177,7 @@ module mfa_registers (
   logic [31:0] dbg_state;
   logic [63:0] dbg_residue;
   logic        unused_wdata;
+  logic        credit_err;
 
   assign unused_wdata = ^wdata[31:11];
 
@@ -193,7 +195,7 @@ module mfa_registers (
       ADDRESS_ID: read_data = ID_VALUE;
       ADDRESS_CTRL: read_data = {31'd0, cfg_drain};
       ADDRESS_SWEEP: read_data = {22'd0, cfg_idle_limit, cfg_sweep_interval};
-      ADDRESS_STATUS: read_data = {27'd0, elig_seen_q, |init_busy_q, bist_done, bist_busy, idle};
+      ADDRESS_STATUS: read_data = {26'd0, credit_err, elig_seen_q, |init_busy_q, bist_done, bist_busy, idle};
       ADDRESS_BIST_CTRL: read_data = {31'd0, bist_busy};
       ADDRESS_BIST_FAIL: read_data = bist_fail;
       ADDRESS_BIST_CYCLES: read_data = {16'd0, bist_cycles};
@@ -334,4 +336,19 @@ module mfa_registers (
     end
   end
 
+  // Credit protocol error in STATUS bit 5, sticky until reset or a write of
+  // one to it. A lost return in the cycle of the clear sets it again, so that
+  // no error goes unseen.
+  logic credit_err_clear;
+
+  assign credit_err_clear = state == ACCESS && write && address == ADDRESS_STATUS && wdata[5];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_err <= 1'b0;
+    end else begin
+      credit_err <= credit_lost | (credit_err & ~credit_err_clear);
+    end
+  end
+
 endmodule
diff --git a/rtl/mfa_top.sv b/rtl/mfa_top.sv
index 3826dd4..01f5b21 100644
--- a/rtl/mfa_top.sv
+++ b/rtl/mfa_top.sv
@@ -211,6 +211,7 @@ module mfa_top (
   // Output merge
   logic        merge_idle;
   logic [15:0] lane_credit_count;
+  logic        credit_lost;
 
   mfa_output_merge u_output_merge (
     .clk(clk),
@@ -250,6 +251,7 @@ module mfa_top (
     .free1_ready(free1_ready),
     .free1_data(free1_data),
     .lane_credit_count(lane_credit_count),
+    .credit_lost(credit_lost),
     .idle(merge_idle)
   );
 
@@ -325,6 +327,7 @@ module mfa_top (
     .dispatcher_empty(dispatcher_empty),
     .elig_seen(elig_seen),
     .lane_credit_count(lane_credit_count),
+    .credit_lost(credit_lost),
     .bist_start(bist_start),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
