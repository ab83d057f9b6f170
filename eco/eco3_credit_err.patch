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
index 2d6a533..70b6aab 100644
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
@@ -334,4 +336,20 @@ module mfa_registers (
     end
   end
 
+  // Credit protocol error in STATUS bit 5, sticky until reset or a write of
+  // one to it. credit_lost arrives a cycle after the lost return, and when it
+  // is high in the clear's cycle the bit stays set, so that no error goes
+  // unseen.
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
diff --git a/tb/mfa_tb.sv b/tb/mfa_tb.sv
index 173df66..2d2e176 100644
--- a/tb/mfa_tb.sv
+++ b/tb/mfa_tb.sv
@@ -117,6 +117,7 @@ module mfa_tb;
     `include "mfa_tb_tests.svh"
     `include "mfa_tb_review.svh"
     `include "mfa_tb_credit_tests.svh"
+    `include "mfa_tb_flag_tests.svh"
 
     function automatic void finish_run();
       $display("run %s: %0d arrivals, %0d frame descriptors, %0d copies, %0d free words, %0d queues compared, %0d cycles",
diff --git a/tb/mfa_tb_credit_tests.svh b/tb/mfa_tb_credit_tests.svh
index 6c8f926..02cc95f 100644
--- a/tb/mfa_tb_credit_tests.svh
+++ b/tb/mfa_tb_credit_tests.svh
@@ -317,6 +317,7 @@ task automatic credit_resets(string where);
   int          total;
 
   // rst_n alone: a read during it ends with an error
+  over_return($sformatf("%s, before rst_n", where), 4'b0010);
   spend_credits($sformatf("%s, before rst_n", where), 2, 11);
   fork
     reset_clk(1'b1);
@@ -331,9 +332,11 @@ task automatic credit_resets(string where);
   join
   first_count_read($sformatf("%s, after rst_n", where));
   wait_init(where);
+  check_flag($sformatf("%s, after rst_n", where), 1'b0);
   wait_vector_taken(where);
 
   // apb_presetn alone, with a read abandoned and the counts moving meanwhile
+  over_return($sformatf("%s, before apb_presetn", where), 4'b1000);
   spend_credits($sformatf("%s, before apb_presetn", where), 5, 13);
   total = lane_count.sum() - 2;
   for (int lane = 0; lane < 4; lane++) begin
@@ -357,19 +360,23 @@ task automatic credit_resets(string where);
   if (lane_count.sum() != total) begin
     fail($sformatf("%s: counts add up to %0d after apb_presetn, expected %0d", where, lane_count.sum(), total));
   end
+  check_flag($sformatf("%s, after apb_presetn", where), 1'b1);
 
   // Both resets
   spend_credits($sformatf("%s, before both resets", where), 7, 7);
   reset_both(1'b1);
   first_count_read($sformatf("%s, after both resets", where));
   wait_init(where);
+  check_flag($sformatf("%s, after both resets", where), 1'b0);
   wait_vector_taken(where);
 
   // scan_mode rises with rst_n, as the block may change mode only in reset.
   // The resets then come straight from the pins, a read during the reset
   // ends with an error, and scan_mode falls a few cycles after the release.
+  over_return($sformatf("%s, before scan_mode", where), 4'b0001);
   spend_credits($sformatf("%s, before scan_mode", where), 4, 10);
   read_counts($sformatf("%s, before scan_mode", where), 4'hF, value);
+  check_flag($sformatf("%s, before scan_mode", where), 1'b1);
   fork
     begin
       @(negedge clk);
@@ -389,19 +396,26 @@ task automatic credit_resets(string where);
   scan_mode = 1'b0;
   first_count_read($sformatf("%s, after rst_n in scan_mode", where));
   wait_init(where);
+  check_flag($sformatf("%s, after rst_n in scan_mode", where), 1'b0);
   wait_vector_taken(where);
   receivers_open();
 endtask
 
 // Counts stay through a BIST run, and credits returned during it count. The
-// copies fit in the credits, so the block is empty for the start.
+// copies fit in the credits, so the block is empty for the start. The run
+// neither sets nor clears credit_err, which is set before the start, cleared
+// during the run, and set again there by a lost return.
 task automatic credits_in_bist(string where);
   logic [31:0] value;
   logic [31:0] status_first;
   logic [31:0] status_last;
   longint      target;
   longint      start;
+  longint      lost;
+  int          lane;
 
+  over_return($sformatf("%s, before BIST", where), 4'b0100);
+  check_flag($sformatf("%s, before BIST", where), 1'b1);
   hold_credits();
   target = copies_total + 19;
   send_frame_of(1, 3'd2, '0, ~held_vector, 9);
@@ -417,17 +431,35 @@ task automatic credits_in_bist(string where);
   model_reset(1'b0);
   wait_cycles(40);
   apb_read(REG_STATUS, status_first);
+  clear_flag($sformatf("%s, in BIST", where));
   read_counts($sformatf("%s, in BIST", where), 4'hF, value);
   return_half();
   wait_forced_returns();
   read_counts($sformatf("%s, returns in BIST", where), 4'hF, value);
   read_across_return($sformatf("%s, return in a read in BIST", where), lowest_lane(), 24, value);
+
+  // A lane filled to eight, and one return more
+  lane = 0;
+  for (int other = 1; other < 4; other++) begin
+    if (lane_count[other] > lane_count[lane]) begin
+      lane = other;
+    end
+  end
+  lost = lost_returns[lane];
+  credit_forced[lane] = 9 - lane_count[lane];
+  wait_forced_returns();
+  check_lost($sformatf("%s, lane %0d filled in BIST", where, lane), lane, lost);
   apb_read(REG_STATUS, status_last);
   if (!status_first[1] || !status_last[1]) begin
     fail($sformatf("%s: STATUS %02h before the reads and %02h after, expected BIST running", where,
                    status_first[4:0], status_last[4:0]));
   end
+  if (!status_first[5] || !status_last[5]) begin
+    fail($sformatf("%s: STATUS %02h at the start of BIST and %02h after a lost return in it, expected credit_err set",
+                   where, status_first[5:0], status_last[5:0]));
+  end
   wait_init(where);
+  check_flag($sformatf("%s, after BIST", where), 1'b1);
   read_counts($sformatf("%s, after BIST", where), 4'hF, value);
 
   receivers_open();
@@ -436,4 +468,5 @@ task automatic credits_in_bist(string where);
   if (value != CREDITS_RESET) begin
     fail($sformatf("%s: UCAST_CREDITS %08h with every credit back after BIST", where, value));
   end
+  clear_flag(where);
 endtask
diff --git a/tb/mfa_tb_credits.svh b/tb/mfa_tb_credits.svh
index 66b45c9..8bb801d 100644
--- a/tb/mfa_tb_credits.svh
+++ b/tb/mfa_tb_credits.svh
@@ -1,4 +1,5 @@
-// Unicast credit counts as UCAST_CREDITS shows them, and the counts held over a read
+// Unicast credit counts as UCAST_CREDITS shows them, the counts held over a read,
+// and the credit error flag of STATUS
 
 int       credit_forced [4] = '{0, 0, 0, 0};
 int       lane_count [4] = '{8, 8, 8, 8};
@@ -11,11 +12,45 @@ bit       count_window_done = 1'b0;
 longint   count_window_setup = 0;
 bit [8:0] count_window [4];
 
+// STATUS.credit_err as the bench expects it, a bit for each value it can
+// hold. A lost return reaches the flag through a register next to the counts,
+// so it sets the flag one edge after it would change a count. A write of one
+// to bit 5 clears the flag in a cycle of the access that the ports do not
+// show, so while one is in flight the values with the clear still to come and
+// with it done are followed apart. An error that meets the clear in its cycle
+// leaves the flag set.
+bit       lost_registered = 1'b0;
+bit [1:0] flag_possible = 2'b11;
+bit [1:0] flag_uncleared = 2'b00;
+bit [1:0] flag_cleared = 2'b00;
+bit [1:0] flag_window = 2'b00;
+bit       flag_access_open = 1'b0;
+bit       flag_access_clears = 1'b0;
+bit       flag_access_reads = 1'b0;
+longint   flag_access_setup = 0;
+int       flag_late = 0;
+longint   lost_returns [4] = '{0, 0, 0, 0};
+longint   status_reads_checked = 0;
+real      clk_rise_time = 0.0;
+
+// The bench class comes after this file, so the monitor below reports in the
+// same form as its fail() without calling it
+function automatic void flag_error(string message);
+  errors++;
+  if (errors <= 40) begin
+    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
+  end
+endfunction
+
 // A copy valid in cycle k was loaded in cycle k-1, so the count of cycle k
 // already lacks it, while a return in cycle k-1 shows only from cycle k. The
 // first rst_n edges are left open, because the reset reaches the counts
 // through the reset pipeline outside scan_mode and at once inside it.
 always @(posedge clk) begin
+  bit lost;
+  bit error;
+  clk_rise_time = $realtime;
+  lost = 1'b0;
   if (!rst_n) begin
     count_reset_edges++;
   end else begin
@@ -36,6 +71,72 @@ always @(posedge clk) begin
     end
     lane_count[lane] = count;
     lane_returned[lane] = ucast_credit[lane] === 1'b1 && count_reset_edges < 4;
+    if (lane_returned[lane] && count == 8) begin
+      lost = 1'b1;
+      lost_returns[lane]++;
+    end
+  end
+  error = lost_registered;
+  lost_registered = lost && count_reset_edges < 4;
+
+  // Start of an APB access
+  if (apb_psel === 1'b1 && apb_setup_cycle != flag_access_setup) begin
+    flag_access_setup = apb_setup_cycle;
+    flag_access_open = 1'b1;
+    flag_access_clears = apb_pwrite === 1'b1 && apb_paddr[11:2] == REG_STATUS[11:2] && apb_pwdata[5] === 1'b1;
+    flag_access_reads = apb_pwrite === 1'b0 && apb_paddr[11:2] == REG_STATUS[11:2];
+    flag_uncleared = flag_possible;
+    flag_cleared = 2'b00;
+    flag_window = flag_possible;
+  end
+
+  // rst_n reaches the flag through the reset pipeline by the third edge of
+  // the reset, and at the first edge in scan_mode
+  if (count_reset_edges >= 4) begin
+    flag_possible = 2'b01;
+    flag_uncleared = 2'b01;
+    flag_cleared = 2'b01;
+  end else if (count_reset_edges != 0) begin
+    flag_possible = flag_possible | 2'b01 | (error ? 2'b10 : 2'b00);
+    flag_uncleared = flag_possible;
+    flag_cleared = flag_possible;
+  end else if (flag_access_open && flag_access_clears) begin
+    if (error) begin
+      flag_uncleared = 2'b10;
+      flag_cleared = 2'b10;
+    end else begin
+      flag_cleared = flag_cleared | 2'b01;
+    end
+    flag_possible = flag_uncleared | flag_cleared;
+  end else if (flag_late != 0) begin
+    flag_late--;
+    flag_possible = flag_possible | (error ? 2'b10 : 2'b01);
+  end else if (error) begin
+    flag_possible = 2'b10;
+  end
+  flag_window = flag_window | flag_possible;
+
+  // End of the access. A write abandoned by apb_presetn may still be carried
+  // out a few cycles later, or not at all.
+  if (flag_access_open && (apb_pready === 1'b1 || apb_psel !== 1'b1)) begin
+    flag_access_open = 1'b0;
+    if (flag_access_clears) begin
+      if (apb_pready === 1'b1 && apb_pslverr === 1'b0 && flag_cleared != 2'b00) begin
+        flag_possible = flag_cleared;
+      end else begin
+        flag_possible = flag_uncleared | flag_cleared;
+        flag_late = apb_pready === 1'b1 ? 0 : 32;
+      end
+    end
+    if (flag_access_reads && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
+      status_reads_checked++;
+      if ($isunknown(apb_prdata[5])) begin
+        flag_error("STATUS.credit_err reads unknown");
+      end else if (!flag_window[apb_prdata[5]]) begin
+        flag_error($sformatf("STATUS %02h, credit_err %0d where the credit returns leave it %0d", apb_prdata[5:0],
+                             apb_prdata[5], !apb_prdata[5]));
+      end
+    end
   end
 
   if (count_window_armed && !count_window_done && apb_setup_cycle != count_window_setup) begin
diff --git a/tb/mfa_tb_flag_tests.svh b/tb/mfa_tb_flag_tests.svh
new file mode 100644
index 0000000..9ba789e
--- /dev/null
+++ b/tb/mfa_tb_flag_tests.svh
@@ -0,0 +1,358 @@
+// STATUS.credit_err helpers, and the credit_err sequences of the regs run
+
+function automatic string flag_values(bit [1:0] values);
+  case (values)
+    2'b01: return "0";
+    2'b10: return "1";
+    2'b11: return "0 or 1";
+    default: return "nothing";
+  endcase
+endfunction
+
+function automatic string sweep_text(bit results [$]);
+  string text;
+  text = "";
+  foreach (results[i]) begin
+    text = {text, results[i] ? "1" : "0"};
+  end
+  return text;
+endfunction
+
+// Step at which a sweep changes from its first value, which must be
+// first_value, with no second change. Returns -1 on any other pattern.
+function automatic int sweep_change(string where, bit results [$], bit first_value);
+  int change;
+  change = -1;
+  for (int i = 1; i < results.size(); i++) begin
+    if (results[i] != results[i - 1]) begin
+      if (change >= 0) begin
+        fail($sformatf("%s: steps read %s, more than one change", where, sweep_text(results)));
+        return -1;
+      end
+      change = i;
+    end
+  end
+  if (results.size() == 0 || results[0] != first_value || change < 0) begin
+    fail($sformatf("%s: steps read %s, expected %0d first and one change", where, sweep_text(results), first_value));
+    return -1;
+  end
+  return change;
+endfunction
+
+task automatic check_flag(string where, bit expected);
+  logic [31:0] status;
+  if (flag_possible != (2'b01 << expected)) begin
+    fail($sformatf("%s: the credit returns leave credit_err %s, the sequence needs %0d", where,
+                   flag_values(flag_possible), expected));
+  end
+  apb_read(REG_STATUS, status);
+  if (status[5] !== expected) begin
+    fail($sformatf("%s: STATUS %02h, credit_err expected %0d", where, status[5:0], expected));
+  end
+endtask
+
+task automatic clear_flag(string where);
+  apb_write(REG_STATUS, 32'h20);
+  check_flag($sformatf("%s, cleared", where), 1'b0);
+endtask
+
+// One return on each of the given lanes, all in one cycle, once those lanes
+// are at eight with no copy moving, so every one of them is lost. The port
+// monitor counted the returns as owed credits coming back, which they are not.
+task automatic over_return(string where, bit [3:0] lanes);
+  longint start;
+  longint lost_before [4];
+  int     quiet;
+  start = cycle;
+  quiet = 0;
+  while (quiet < 4) begin
+    @(posedge clk);
+    quiet++;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lanes[lane] && (lane_count[lane] != 8 || ucast_valid[lane] !== 1'b0 || credit_forced[lane] != 0)) begin
+        quiet = 0;
+      end
+    end
+    if (cycle - start > 3000) begin
+      fail($sformatf("%s: lanes %b not back at eight after %0d cycles", where, lanes, cycle - start));
+      return;
+    end
+  end
+  for (int lane = 0; lane < 4; lane++) begin
+    lost_before[lane] = lost_returns[lane];
+    if (lanes[lane]) begin
+      credit_forced[lane] = 1;
+    end
+  end
+  wait_forced_returns();
+  for (int lane = 0; lane < 4; lane++) begin
+    if (lanes[lane]) begin
+      check_lost(where, lane, lost_before[lane]);
+    end
+  end
+endtask
+
+// A single return on a lane at eight is lost, and is not an owed credit
+task automatic check_lost(string where, int lane, longint lost_before);
+  if (lost_returns[lane] != lost_before + 1) begin
+    fail($sformatf("%s: the return on lane %0d found the count below eight", where, lane));
+  end else begin
+    credit_owed[lane]++;
+  end
+endtask
+
+// An apb_pclk falling edge, after which the next one takes the setup phase.
+// The APB slave raises its request on the second rising apb_pclk edge after
+// the setup, and that edge is kept between a quarter and three quarters of a
+// clk period after a clk rising edge. Every access set up this way then reaches the register file
+// the same number of clk cycles after its setup, so the steps of the sweeps
+// below line up with each other.
+task automatic wait_setup_phase(string where);
+  real launch;
+  real phase;
+
+  // The last acknowledge must have fallen, or the request waits for it
+  repeat (2) @(negedge apb_pclk);
+  for (int attempt = 0; attempt < 8; attempt++) begin
+    launch = $realtime + 2.5 * apb_period_ns - clk_rise_time;
+    phase = launch / clk_period_ns - $floor(launch / clk_period_ns);
+    if (phase > 0.25 && phase < 0.75) begin
+      return;
+    end
+    @(negedge apb_pclk);
+  end
+  fail($sformatf("%s: no apb_pclk edge in the phase band", where));
+endtask
+
+// One access set up as above, with a credit returned on a lane in the cycle
+// offset cycles after the first clk edge that follows the setup
+task automatic access_with_return(string where, bit write, logic [11:0] address, logic [31:0] wdata, int lane,
+                                  int offset, output logic [31:0] rdata);
+  bit     slverr;
+  bit     completed;
+  longint setup;
+  wait_setup_phase(where);
+  setup = apb_setup_cycle;
+  fork
+    apb_access(write, address, wdata, rdata, slverr, completed);
+    begin
+      while (apb_setup_cycle == setup) begin
+        @(posedge clk);
+      end
+      repeat (offset) @(posedge clk);
+      credit_forced[lane]++;
+    end
+  join
+  if (!completed || slverr) begin
+    fail($sformatf("%s: access to %03h ended with completed %0d pslverr %0d", where, address, completed, slverr));
+  end
+  wait_forced_returns();
+endtask
+
+// Over-returns on each lane alone, then on all four at once
+task automatic flag_lanes(string where);
+  check_flag(where, 1'b0);
+  for (int lane = 0; lane < 4; lane++) begin
+    over_return($sformatf("%s, lane %0d", where, lane), 4'b1 << lane);
+    check_flag($sformatf("%s, lane %0d", where, lane), 1'b1);
+    clear_flag($sformatf("%s, lane %0d", where, lane));
+  end
+  over_return($sformatf("%s, all lanes", where), 4'hF);
+  check_flag($sformatf("%s, all lanes", where), 1'b1);
+  check_flag($sformatf("%s, all lanes, read again", where), 1'b1);
+  clear_flag($sformatf("%s, all lanes", where));
+endtask
+
+// Writes that must leave the flag as it is, and the other registers, which
+// must read the same with the flag set
+task automatic flag_writes(string where);
+  logic [11:0] others [9];
+  logic [31:0] clear_values [9];
+  logic [31:0] value;
+  logic [31:0] rdata;
+  logic [31:0] sweep;
+  logic [31:0] writes [3];
+  bit          slverr;
+  bit          completed;
+
+  others = '{REG_ID, REG_CTRL, REG_SWEEP, REG_STATUS, REG_BIST_CTRL, REG_BIST_FAIL, REG_BIST_CYCLES, REG_UCAST_CREDITS,
+             REG_DBG_STATE};
+  foreach (others[i]) begin
+    apb_read(others[i], clear_values[i]);
+  end
+
+  // No write sets it
+  apb_write(REG_STATUS, 32'hFFFF_FFFF);
+  check_flag($sformatf("%s, FFFFFFFF written while clear", where), 1'b0);
+  apb_write(REG_STATUS, 32'h20);
+  check_flag($sformatf("%s, 20 written while clear", where), 1'b0);
+
+  over_return(where, 4'b0100);
+  foreach (others[i]) begin
+    apb_read(others[i], value);
+    if (others[i] == REG_STATUS) begin
+      value[5] = 1'b0;
+    end
+    if (value != clear_values[i]) begin
+      fail($sformatf("%s: register %03h reads %08h with credit_err set, %08h with it clear", where, others[i], value,
+                     clear_values[i]));
+    end
+  end
+
+  // Writes of STATUS with bit 5 low
+  writes = '{32'h1F, 32'hFFFF_FFDF, 32'h0};
+  foreach (writes[i]) begin
+    apb_write(REG_STATUS, writes[i]);
+    check_flag($sformatf("%s, %08h written", where, writes[i]), 1'b1);
+  end
+
+  // Bit 5 written to every other register and to an unlisted address
+  apb_read(REG_SWEEP, sweep);
+  foreach (others[i]) begin
+    if (others[i] != REG_STATUS) begin
+      apb_write(others[i], 32'h20);
+    end
+  end
+  apb_access(1'b1, 12'h030, 32'h20, rdata, slverr, completed);
+  if (!completed || !slverr) begin
+    fail($sformatf("%s: write of unlisted 030 ended with completed %0d pslverr %0d", where, completed, slverr));
+  end
+  apb_write(REG_SWEEP, sweep);
+  check_flag($sformatf("%s, 20 written elsewhere", where), 1'b1);
+  clear_flag(where);
+endtask
+
+// The cycle of the clear, pinned at the ports by three sweeps of accesses set
+// up at one phase, each stepping a credit return one clk cycle at a time.
+// Over a write of 20 to STATUS, a lost return must leave the flag clear up to
+// some step w and set from w on, with one change only. Over reads of
+// UCAST_CREDITS a return must be counted up to step w and not from w+1, which
+// makes step w+1 the register file's cycle R of the access. The registered
+// error of a return at step w, one cycle before R, meets the clear in R and
+// keeps the flag set. Over reads of STATUS a lost return must show up to
+// step w-1 and not from w, a cycle ahead of the counts. A design whose clear
+// wins over the error in its cycle, clears a cycle late, or lets the error
+// skip its register changes at w+1 against the counts, and one that clears a
+// cycle early at w-1.
+task automatic flag_clear_cycle(string where);
+  logic [31:0] value;
+  longint      setup;
+  longint      first_edge;
+  int          span;
+  int          change;
+  int          lane;
+  int          count;
+  longint      lost;
+  bit          results [$];
+
+  // Length of an access, from the first clk edge after its setup
+  wait_setup_phase(where);
+  setup = apb_setup_cycle;
+  fork
+    apb_read(REG_STATUS, value);
+    begin
+      while (apb_setup_cycle == setup) begin
+        @(posedge clk);
+      end
+      first_edge = cycle;
+    end
+  join
+  span = int'(cycle - first_edge) + 2;
+
+  // Lost returns across a write of 20
+  results.delete();
+  for (int offset = 0; offset <= span; offset++) begin
+    over_return($sformatf("%s, step %0d", where, offset), 4'b1 << (offset % 4));
+    lane = (offset + 1) % 4;
+    lost = lost_returns[lane];
+    access_with_return($sformatf("%s, write step %0d", where, offset), 1'b1, REG_STATUS, 32'h20, lane, offset, value);
+    check_lost($sformatf("%s, write step %0d", where, offset), lane, lost);
+    apb_read(REG_STATUS, value);
+    results.push_back(value[5]);
+  end
+  change = sweep_change($sformatf("%s, lost return across the clear", where), results, 1'b0);
+  $display("%s: %0d steps across the write of 20, %s", where, span + 1, sweep_text(results));
+  if (change < 4 || change > span - 4) begin
+    fail($sformatf("%s: the clear changes at step %0d, too near the ends of the sweep", where, change));
+    return;
+  end
+
+  // Lost returns across reads of STATUS
+  results.delete();
+  for (int offset = change - 4; offset < change + 4; offset++) begin
+    apb_write(REG_STATUS, 32'h20);
+    lane = offset % 4;
+    lost = lost_returns[lane];
+    access_with_return($sformatf("%s, read step %0d", where, offset), 1'b0, REG_STATUS, '0, lane, offset, value);
+    check_lost($sformatf("%s, read step %0d", where, offset), lane, lost);
+    results.push_back(value[5]);
+  end
+  $display("%s: STATUS reads over steps %0d to %0d, %s", where, change - 4, change + 3, sweep_text(results));
+  if (sweep_change($sformatf("%s, lost return across a STATUS read", where), results, 1'b1) != 4) begin
+    fail($sformatf("%s: a lost return stops showing in STATUS at another step than the clear", where));
+  end
+  clear_flag(where);
+
+  // Returns across reads of UCAST_CREDITS, with the lanes below eight
+  spend_credits($sformatf("%s, credits spent", where), 2, 16);
+  results.delete();
+  for (int offset = change - 4; offset < change + 4; offset++) begin
+    lane = lowest_lane();
+    count = lane_count[lane];
+    access_with_return($sformatf("%s, count step %0d", where, offset), 1'b0, REG_UCAST_CREDITS, '0, lane, offset,
+                       value);
+    if (int'(value[8*lane +: 4]) != count && int'(value[8*lane +: 4]) != count + 1) begin
+      fail($sformatf("%s: lane %0d reads %0d with the count going from %0d to %0d", where, lane, value[8*lane +: 4],
+                     count, count + 1));
+    end
+    results.push_back(int'(value[8*lane +: 4]) == count + 1);
+  end
+  $display("%s: UCAST_CREDITS reads over steps %0d to %0d, %s", where, change - 4, change + 3, sweep_text(results));
+  if (sweep_change($sformatf("%s, return across a UCAST_CREDITS read", where), results, 1'b1) != 5) begin
+    fail($sformatf("%s: a lost return at step %0d meets the clear, which the counts do not place a cycle before R",
+                   where, change));
+  end
+  check_flag(where, 1'b0);
+endtask
+
+// Returns that bring a lane to eight are not lost. A lane at seven takes one
+// return, and another lane at seven takes two in consecutive cycles, the
+// second of which is lost.
+task automatic flag_count_seven(string where);
+  int lanes [$];
+  for (int lane = 0; lane < 4; lane++) begin
+    if (lane_count[lane] < 8) begin
+      lanes.push_back(lane);
+    end
+  end
+  if (lanes.size() < 2) begin
+    fail($sformatf("%s: %0d lanes below eight, two needed", where, lanes.size()));
+    return;
+  end
+  foreach (lanes[i]) begin
+    credit_forced[lanes[i]] = 7 - lane_count[lanes[i]];
+  end
+  wait_forced_returns();
+  check_flag($sformatf("%s, lanes at seven", where), 1'b0);
+  credit_forced[lanes[0]] = 1;
+  wait_forced_returns();
+  if (lane_count[lanes[0]] != 8) begin
+    fail($sformatf("%s: lane %0d at %0d after its last return", where, lanes[0], lane_count[lanes[0]]));
+  end
+  check_flag($sformatf("%s, lane %0d from seven to eight", where, lanes[0]), 1'b0);
+  credit_forced[lanes[1]] = 2;
+  wait_forced_returns();
+  credit_owed[lanes[1]]++;
+  check_flag($sformatf("%s, lane %0d with two returns at seven", where, lanes[1]), 1'b1);
+  clear_flag(where);
+endtask
+
+task automatic credit_error_flag(string where);
+  flag_lanes($sformatf("%s lanes", where));
+  flag_writes($sformatf("%s writes", where));
+  flag_clear_cycle($sformatf("%s clear cycle", where));
+  flag_count_seven($sformatf("%s at seven", where));
+  receivers_open();
+  wait_lanes_quiet(where, copies_total);
+  $display("%s: %0d STATUS reads checked against the credit returns", where, status_reads_checked);
+endtask
diff --git a/tb/mfa_tb_state.svh b/tb/mfa_tb_state.svh
index aa5f340..d62b1fa 100644
--- a/tb/mfa_tb_state.svh
+++ b/tb/mfa_tb_state.svh
@@ -14,7 +14,7 @@ localparam logic [11:0] REG_DBG_STATE   = 12'h024;
 localparam logic [11:0] REG_DBG_LO      = 12'h028;
 localparam logic [11:0] REG_DBG_HI      = 12'h02C;
 
-localparam logic [31:0] ID_VALUE        = 32'h4D46_4102;
+localparam logic [31:0] ID_VALUE        = 32'h4D46_4103;
 localparam logic [31:0] SWEEP_RESET     = 32'h0000_0310;
 localparam logic [31:0] CREDITS_RESET   = 32'h0808_0808;
 
diff --git a/tb/mfa_tb_tests.svh b/tb/mfa_tb_tests.svh
index eb6891c..2f23574 100644
--- a/tb/mfa_tb_tests.svh
+++ b/tb/mfa_tb_tests.svh
@@ -1680,6 +1680,9 @@ task automatic test_regs();
   credit_counts("regs credits");
   credit_reads_moving("regs credits moving");
   credit_resets("regs credits");
+
+  // STATUS.credit_err
+  credit_error_flag("regs credit_err");
 endtask
 
 // One slice alone: a long copy stream, then a frame with a descriptor only. The
diff --git a/tests/unit/apb_tb.sv b/tests/unit/apb_tb.sv
index da80f03..962eb00 100644
--- a/tests/unit/apb_tb.sv
+++ b/tests/unit/apb_tb.sv
@@ -133,6 +133,7 @@ module apb_tb;
   logic [31:0]  bist_fail = '0;
   logic         arrival_hold;
   logic [15:0]  lane_credit_count = 16'h0158;
+  logic         credit_lost = 1'b0;
 
   mfa_registers u_registers (
     .clk(clk),
@@ -159,6 +160,7 @@ module apb_tb;
     .dispatcher_empty(dispatcher_empty),
     .elig_seen(elig_seen),
     .lane_credit_count(lane_credit_count),
+    .credit_lost(credit_lost),
     .bist_start(bist_start),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
@@ -326,9 +328,70 @@ module apb_tb;
     repeat (2) @(posedge pclk);
   endtask
 
+  // Edge of the register file's ACCESS cycle, one before its acknowledge rises
+  int   access_edge = 0;
+  logic acknowledge_last = 1'b0;
+
+  always @(posedge clk) begin
+    if (acknowledge && !acknowledge_last) begin
+      access_edge = cycle - 1;
+    end
+    acknowledge_last = acknowledge;
+  end
+
+  // credit_lost high for the clk edge after the next one from now, which the
+  // task returns
+  int lost_edge = 0;
+
+  task automatic pulse_lost();
+    @(negedge clk);
+    credit_lost = 1'b1;
+    lost_edge = cycle + 1;
+    @(negedge clk);
+    credit_lost = 1'b0;
+  endtask
+
+  // An access with an error pulse some negedges after the register file's
+  // request rises. The flag is set at the pulse's edge, so after a write of 20
+  // it must read 1 when the pulse falls on the ACCESS edge or later, and a read
+  // must show it when the pulse comes before that edge.
+  int flag_steps [int];
+
+  task automatic flag_step(logic write, int delay);
+    int   offset;
+    logic expected;
+    if (write) begin
+      pulse_lost();
+    end else begin
+      expect_write(STATUS, 32'h20, 1'b0);
+    end
+    fork
+      access(write, STATUS, 32'h20);
+      begin
+        @(posedge request);
+        repeat (delay) @(negedge clk);
+        pulse_lost();
+      end
+    join
+    offset = lost_edge - access_edge;
+    flag_steps[offset] = 1'b1;
+    if (write) begin
+      expected = offset >= 0;
+      expect_read(STATUS, {26'd0, expected, 5'h15});
+    end else begin
+      expected = offset < 0;
+      if (abandoned || read_error || read_data !== {26'd0, expected, 5'h15}) begin
+        $error("STATUS read with an error pulse %0d edges from ACCESS: %h error %b", offset, read_data, read_error);
+        errors++;
+      end
+    end
+  endtask
+
   initial begin
     int requests_before;
     int cut_reads;
+    int first_offset;
+    int last_offset;
 
     repeat (3) @(posedge pclk);
     presetn = 1'b1;
@@ -338,7 +401,7 @@ module apb_tb;
 
     // Reset values
     $display("%0t: reset values", $time);
-    expect_read(ID, 32'h4D46_4102);
+    expect_read(ID, 32'h4D46_4103);
     expect_read(CTRL, 32'h0);
     expect_read(SWEEP, 32'h310);
     expect_read(BIST_CTRL, 32'h0);
@@ -371,7 +434,7 @@ module apb_tb;
 
     // Read-only registers ignore writes without an error
     expect_write(ID, 32'h1234_5678, 1'b0);
-    expect_read(ID, 32'h4D46_4102);
+    expect_read(ID, 32'h4D46_4103);
     expect_write(STATUS, 32'hFFFF_FFFF, 1'b0);
     expect_write(BIST_FAIL, 32'hFFFF_FFFF, 1'b0);
     expect_write(BIST_CYCLES, 32'hFFFF_FFFF, 1'b0);
@@ -397,7 +460,7 @@ module apb_tb;
     expect_error_read(12'h033);
     expect_write(12'h030, 32'h1, 1'b1);
     expect_write(12'h400, 32'h1, 1'b1);
-    expect_read(12'h003, 32'h4D46_4102);
+    expect_read(12'h003, 32'h4D46_4103);
     expect_read(12'h00A, 32'h0);
 
     // Status, one bit at a time
@@ -428,6 +491,63 @@ module apb_tb;
     elig_seen = 1'b1;
     expect_read(STATUS, 32'h15);
 
+    // Credit error flag: set by a pulse, cleared only by a write of one to
+    // bit 5 or by rst_n
+    $display("%0t: credit error flag", $time);
+    pulse_lost();
+    expect_read(STATUS, 32'h35);
+    expect_read(STATUS, 32'h35);
+    expect_write(STATUS, 32'h1F, 1'b0);
+    expect_write(STATUS, 32'hFFFF_FFDF, 1'b0);
+    expect_write(STATUS, 32'h0, 1'b0);
+    expect_read(STATUS, 32'h35);
+    expect_write(ID, 32'h20, 1'b0);
+    expect_write(CTRL, 32'h20, 1'b0);
+    expect_write(BIST_CTRL, 32'h20, 1'b0);
+    expect_write(DBG_STATE, 32'h20, 1'b0);
+    expect_write(12'h01C, 32'h20, 1'b0);
+    expect_write(12'h030, 32'h20, 1'b1);
+    expect_read(STATUS, 32'h35);
+    expect_read(ID, 32'h4D46_4103);
+    expect_read(CTRL, 32'h0);
+    expect_read(BIST_CTRL, 32'h0);
+    expect_write(STATUS, 32'h20, 1'b0);
+    expect_read(STATUS, 32'h15);
+    expect_write(STATUS, 32'hFFFF_FFFF, 1'b0);
+    expect_read(STATUS, 32'h15);
+
+    // Pulses swept across a write of 20 and across a read, one negedge a step
+    for (int delay = 0; delay < 10; delay++) begin
+      flag_step(1'b1, delay);
+      flag_step(1'b0, delay);
+    end
+    void'(flag_steps.first(first_offset));
+    void'(flag_steps.last(last_offset));
+    $display("error pulses from %0d to %0d edges around the ACCESS edge", first_offset, last_offset);
+    for (int offset = -1; offset <= 1; offset++) begin
+      if (!flag_steps.exists(offset)) begin
+        $error("no error pulse fell %0d edges from the ACCESS edge", offset);
+        errors++;
+      end
+    end
+    expect_write(STATUS, 32'h20, 1'b0);
+
+    // apb_presetn keeps it, rst_n clears it
+    pulse_lost();
+    fork
+      begin
+        @(negedge pclk);
+        presetn = 1'b0;
+        repeat (PRESETN_CYCLES) @(negedge pclk);
+        presetn = 1'b1;
+      end
+    join
+    wait_core_active();
+    expect_read(STATUS, 32'h35);
+    pulse_rst_n(RST_N_CYCLES);
+    wait_core_active();
+    expect_read(STATUS, 32'h15);
+
     // BIST start, results and the ignored start
     $display("%0t: BIST control", $time);
     requests_before = starts;
@@ -507,7 +627,7 @@ module apb_tb;
 
     // An access in the first cycle after rst_n ends is refused or carried out
     access(1'b0, ID, '0);
-    if (abandoned || !((read_error && read_data == '0) || (!read_error && read_data == 32'h4D46_4102))) begin
+    if (abandoned || !((read_error && read_data == '0) || (!read_error && read_data == 32'h4D46_4103))) begin
       $error("first read after rst_n: %h error %b", read_data, read_error);
       errors++;
     end
@@ -534,7 +654,7 @@ module apb_tb;
         access(1'b0, ID, '0);
         if (read_error && read_data == '0) begin
           cut_reads++;
-        end else if (read_error || read_data != 32'h4D46_4102) begin
+        end else if (read_error || read_data != 32'h4D46_4103) begin
           $error("read across rst_n at %0d: %h error %b", offset, read_data, read_error);
           errors++;
         end
@@ -549,7 +669,7 @@ module apb_tb;
         errors++;
       end
       rsp_enable = 1'b1;
-      expect_read(ID, 32'h4D46_4102);
+      expect_read(ID, 32'h4D46_4103);
       expect_read(DBG_QUEUE, 32'h0);
       expect_write(DBG_QUEUE, 32'(key), 1'b0);
       expect_read(DBG_STATE, state_of(key));
@@ -578,7 +698,7 @@ module apb_tb;
       access(1'b1, DBG_QUEUE, 32'(old_key));
       wait fork;
       @(negedge pclk);
-      expect_read(ID, 32'h4D46_4102);
+      expect_read(ID, 32'h4D46_4103);
       expect_write(DBG_QUEUE, 32'(new_key), 1'b0);
       expect_read(DBG_QUEUE, 32'(new_key));
       expect_read(DBG_STATE, state_of(new_key));
@@ -597,7 +717,7 @@ module apb_tb;
       end
     join
     wait_core_active();
-    expect_read(ID, 32'h4D46_4102);
+    expect_read(ID, 32'h4D46_4103);
     expect_read(DBG_QUEUE, 32'h0);
 
     if (errors == 0) begin
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index e1c85dd..9f918ab 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -220,7 +220,7 @@ module xcheck_tb;
 
   // The first reads start at once after reset and may end with pslverr while the APB side still sees
   // the clk domain in reset, but never with an unknown. Then the reset values of the registers follow.
-  // STATUS is only required to be known.
+  // Of STATUS only credit_err has a set value, since no credit comes back.
   logic reads_done = 1'b0;
 
   initial begin
@@ -233,13 +233,13 @@ module xcheck_tb;
       apb_read(12'h000, data, error);
       attempts++;
     end while (error === 1'b1 && attempts < 16);
-    if (error !== 1'b0 || data !== 32'h4D46_4102) begin
+    if (error !== 1'b0 || data !== 32'h4D46_4103) begin
       read_errors++;
       $error("ID reads %h with pslverr %b after %0d attempts", data, error, attempts);
     end
     apb_expect(12'h004, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
     apb_expect(12'h008, 32'h0000_0310, 32'hFFFF_FFFF, 1'b0);
-    apb_expect(12'h00C, 32'h0000_0000, 32'h0000_0000, 1'b0);
+    apb_expect(12'h00C, 32'h0000_0000, 32'h0000_0020, 1'b0);
     apb_expect(12'h014, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
     apb_expect(12'h018, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
     apb_expect(12'h020, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
