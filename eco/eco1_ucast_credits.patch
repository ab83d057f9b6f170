Release 1.1: the UCAST_CREDITS register (0x01C) and ID revision 02.
Applied by make (eco1-src) with patch -p1 to a copy of rtl/, tb/ and tests/.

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
diff --git a/tb/mfa_tb.sv b/tb/mfa_tb.sv
index 4610413..69c6d9a 100644
--- a/tb/mfa_tb.sv
+++ b/tb/mfa_tb.sv
@@ -107,6 +107,7 @@ module mfa_tb;
   longint watchdog_cycles = 400000;
 
   `include "mfa_tb_state.svh"
+  `include "mfa_tb_credits.svh"
 
   // The bench's functions and tasks live in one class, so that the simulator
   // compiles each of them once instead of inlining it at every call.
@@ -115,6 +116,7 @@ module mfa_tb;
     `include "mfa_tb_agents.svh"
     `include "mfa_tb_tests.svh"
     `include "mfa_tb_review.svh"
+    `include "mfa_tb_credit_tests.svh"
 
     function automatic void finish_run();
       $display("run %s: %0d arrivals, %0d frame descriptors, %0d copies, %0d free words, %0d queues compared, %0d cycles",
diff --git a/tb/mfa_tb_credit_tests.svh b/tb/mfa_tb_credit_tests.svh
new file mode 100644
index 0000000..6c8f926
--- /dev/null
+++ b/tb/mfa_tb_credit_tests.svh
@@ -0,0 +1,439 @@
+// UCAST_CREDITS sequences of the regs and bist runs
+
+function automatic string count_list(bit [8:0] seen);
+  string text;
+  text = "";
+  for (int count = 0; count <= 8; count++) begin
+    if (seen[count]) begin
+      text = {text, text == "" ? "" : " ", $sformatf("%0d", count)};
+    end
+  end
+  return text;
+endfunction
+
+function automatic void open_count_window();
+  for (int lane = 0; lane < 4; lane++) begin
+    count_window[lane] = '0;
+  end
+  count_window_done = 1'b0;
+  count_window_setup = apb_setup_cycle;
+  count_window_armed = 1'b1;
+endfunction
+
+// Each lane must read one of the counts that the model held over the access.
+// A lane in quiet must have held a single count, which makes its check exact.
+function automatic void check_counts(string where, logic [31:0] value, bit [3:0] quiet);
+  if ((value & 32'hF0F0_F0F0) != 0) begin
+    fail($sformatf("%s: UCAST_CREDITS %08h has unused bits set", where, value));
+  end
+  for (int lane = 0; lane < 4; lane++) begin
+    int field;
+    field = int'(value[8*lane +: 4]);
+    if (count_window[lane] == '0) begin
+      fail($sformatf("%s: no clk cycle of the read was seen", where));
+      return;
+    end
+    if (quiet[lane] && $countones(count_window[lane]) != 1) begin
+      fail($sformatf("%s: lane %0d held counts %s during the read, expected it quiet",
+                     where, lane, count_list(count_window[lane])));
+    end else if (field > 8 || !count_window[lane][field]) begin
+      fail($sformatf("%s: UCAST_CREDITS %08h, lane %0d reads %0d while the bench held %s over the read",
+                     where, value, lane, field, count_list(count_window[lane])));
+    end
+  end
+endfunction
+
+task automatic read_counts(string where, bit [3:0] quiet, output logic [31:0] value);
+  bit slverr;
+  bit completed;
+  open_count_window();
+  apb_access(1'b0, REG_UCAST_CREDITS, '0, value, slverr, completed);
+  count_window_armed = 1'b0;
+  if (!completed || slverr) begin
+    fail($sformatf("%s: read of UCAST_CREDITS ended with completed %0d pslverr %0d", where, completed, slverr));
+  end else begin
+    check_counts(where, value, quiet);
+  end
+endtask
+
+// First read after a reset of the clk domain. The APB side may still see the
+// clk domain in reset, so an error is retried, and the first answer without
+// one must be the reset value.
+task automatic first_count_read(string where);
+  logic [31:0] value;
+  bit          slverr;
+  bit          completed;
+  for (int attempt = 0; attempt < 3; attempt++) begin
+    open_count_window();
+    apb_access(1'b0, REG_UCAST_CREDITS, '0, value, slverr, completed);
+    count_window_armed = 1'b0;
+    if (completed && !slverr) begin
+      check_counts(where, value, 4'hF);
+      if (value != CREDITS_RESET) begin
+        fail($sformatf("%s: UCAST_CREDITS %08h on the first read after reset", where, value));
+      end
+      return;
+    end
+    wait_cycles(16);
+  end
+  fail($sformatf("%s: UCAST_CREDITS still answered with an error three reads after reset", where));
+endtask
+
+function automatic void hold_credits();
+  for (int lane = 0; lane < 4; lane++) begin
+    credit_percent[lane] = 0;
+  end
+endfunction
+
+// Half of what each lane has spent comes back
+function automatic void return_half();
+  for (int lane = 0; lane < 4; lane++) begin
+    credit_forced[lane] = (8 - lane_count[lane]) / 2;
+  end
+endfunction
+
+function automatic int lowest_lane();
+  int lowest;
+  lowest = 0;
+  for (int lane = 1; lane < 4; lane++) begin
+    if (lane_count[lane] < lane_count[lowest]) begin
+      lowest = lane;
+    end
+  end
+  return lowest;
+endfunction
+
+task automatic wait_forced_returns();
+  while (credit_forced.sum() != 0) begin
+    @(posedge clk);
+  end
+  wait_cycles(2);
+endtask
+
+// Until the descriptors are in, the expected copies have left and no lane has
+// sent a copy or taken a credit for some cycles
+task automatic wait_lanes_quiet(string where, longint copies);
+  longint start;
+  int     quiet;
+  start = cycle;
+  quiet = 0;
+  while (quiet < 12) begin
+    @(posedge clk);
+    if (copies_total < copies || ucast_valid != 4'b0 || ucast_credit != 4'b0 || credit_forced.sum() != 0
+        || stim_q.size() != 0 || lane_pending != 2'b00) begin
+      quiet = 0;
+    end else begin
+      quiet++;
+    end
+    if (cycle - start > 3000) begin
+      fail($sformatf("%s: lanes not quiet after %0d cycles, %0d of %0d copies out", where, cycle - start,
+                     copies_total, copies));
+      return;
+    end
+  end
+endtask
+
+// A frame of copies alone, which spends that many credits on the held lanes
+task automatic spend_credits(string where, int slice, int copies);
+  logic [31:0] value;
+  longint      target;
+  hold_credits();
+  target = copies_total + copies;
+  send_frame_of(slice, 3'(rand32(0)), '0, ~held_vector, copies);
+  wait_lanes_quiet(where, target);
+  read_counts(where, 4'hF, value);
+endtask
+
+// One read with a credit returned on a lane offset cycles after the setup phase
+task automatic read_across_return(string where, int lane, int offset, output logic [31:0] value);
+  longint setup;
+  setup = apb_setup_cycle;
+  fork
+    read_counts(where, ~(4'b1 << lane), value);
+    begin
+      while (apb_setup_cycle == setup) begin
+        @(posedge clk);
+      end
+      repeat (offset) @(posedge clk);
+      credit_forced[lane]++;
+    end
+  join
+  wait_forced_returns();
+endtask
+
+// Lanes run dry and fill again. Lane 0, which the allocator fills first, is
+// held alone first, then all four until 32 copies have left and four more
+// wait. The credits then come back one at a time, each in a read whose return
+// cycle steps across the access, and returns beyond eight must change nothing.
+task automatic credit_counts(string where);
+  int          sizes [5] = '{3, 7, 5, 9, 8};
+  logic [31:0] value;
+  longint      target;
+  longint      start;
+  int          span;
+  int          previous;
+  int          shown_before;
+  int          shown_after;
+
+  read_counts(where, 4'hF, value);
+  if (value != CREDITS_RESET) begin
+    fail($sformatf("%s: UCAST_CREDITS %08h with every credit back", where, value));
+  end
+
+  // Lane 0 alone held
+  credit_percent[0] = 0;
+  target = copies_total;
+  for (int f = 0; f < 3; f++) begin
+    send_frame_of(f, 3'(f), '0, ~held_vector, 10);
+    target += 10;
+  end
+  wait_lanes_quiet($sformatf("%s, lane 0 held", where), target);
+  read_counts($sformatf("%s, lane 0 held", where), 4'hF, value);
+  if (lane_count[0] == 8 || lane_count[1] != 8 || lane_count[2] != 8 || lane_count[3] != 8) begin
+    fail($sformatf("%s: lane 0 held, counts %0d %0d %0d %0d", where, lane_count[0], lane_count[1], lane_count[2],
+                   lane_count[3]));
+  end
+
+  // All held, down to zero
+  hold_credits();
+  credit_forced[0] = 8 - lane_count[0];
+  wait_forced_returns();
+  target = copies_total;
+  foreach (sizes[f]) begin
+    send_frame_of(3 + f, 3'(f + 2), '0, ~held_vector, sizes[f]);
+    target += sizes[f];
+    wait_lanes_quiet($sformatf("%s, frame %0d held", where, f), target);
+    read_counts($sformatf("%s, frame %0d held", where, f), 4'hF, value);
+  end
+  if (value != 32'h0) begin
+    fail($sformatf("%s: UCAST_CREDITS %08h after 32 copies with the credits held", where, value));
+  end
+  send_frame_of(1, 3'd7, '0, ~held_vector, 4);
+  wait_sent(80);
+  read_counts($sformatf("%s, copies waiting", where), 4'hF, value);
+  if (copies_total != target) begin
+    fail($sformatf("%s: %0d copies left with no credit", where, copies_total - target));
+  end
+
+  // The waiting copies take the first return of each lane
+  for (int lane = 0; lane < 4; lane++) begin
+    credit_forced[lane] = 1;
+  end
+  target += 4;
+  wait_lanes_quiet($sformatf("%s, waiting copies", where), target);
+  read_counts($sformatf("%s, waiting copies", where), 4'hF, value);
+
+  // Returns stepped over the first half of the access, less than a cycle
+  // apart, so that one of them falls in the read's own cycle
+  start = cycle;
+  read_counts(where, 4'hF, value);
+  span = int'(cycle - start);
+  shown_before = 0;
+  shown_after = 0;
+  for (int trial = 0; trial < 32; trial++) begin
+    int lane;
+    lane = trial % 4;
+    previous = lane_count[lane];
+    read_across_return($sformatf("%s, return %0d cycles into the read", where, trial * span / 64), lane,
+                       trial * span / 64, value);
+    if (int'(value[8*lane +: 4]) == previous) begin
+      shown_before++;
+    end else begin
+      shown_after++;
+    end
+  end
+  $display("%s: %0d reads showed the count before the return, %0d after it", where, shown_before, shown_after);
+  if (shown_before == 0 || shown_after == 0) begin
+    fail($sformatf("%s: the return never fell on both sides of the read cycle (%0d before, %0d after)", where,
+                   shown_before, shown_after));
+  end
+  read_counts(where, 4'hF, value);
+  if (value != CREDITS_RESET) begin
+    fail($sformatf("%s: UCAST_CREDITS %08h with every credit returned", where, value));
+  end
+
+  // Returns beyond eight, some of them during a read
+  for (int lane = 0; lane < 4; lane++) begin
+    credit_forced[lane] = 3;
+  end
+  wait_forced_returns();
+  read_counts($sformatf("%s, saturated", where), 4'hF, value);
+  fork
+    read_counts($sformatf("%s, returns beyond eight", where), 4'hF, value);
+    begin
+      wait_cycles(2);
+      for (int lane = 0; lane < 4; lane++) begin
+        credit_forced[lane] = 40;
+      end
+    end
+  join
+  wait_forced_returns();
+  if (value != CREDITS_RESET) begin
+    fail($sformatf("%s: UCAST_CREDITS %08h after returns beyond eight", where, value));
+  end
+
+  // The surplus returns left the owed counts below zero
+  for (int lane = 0; lane < 4; lane++) begin
+    credit_owed[lane] = 0;
+  end
+  receivers_open();
+endtask
+
+// Reads back to back while copies leave and credits come back at random
+task automatic credit_reads_moving(string where);
+  logic [31:0] value;
+  int          moving;
+  build_pool(16, 12);
+  for (int lane = 0; lane < 4; lane++) begin
+    credit_percent[lane] = 30 + 20 * lane;
+  end
+  background_percent = 40;
+  background_traffic();
+  wait_cycles(200);
+  moving = 0;
+  for (int read = 0; read < 32; read++) begin
+    read_counts(where, 4'h0, value);
+    for (int lane = 0; lane < 4; lane++) begin
+      if ($countones(count_window[lane]) > 1) begin
+        moving++;
+        break;
+      end
+    end
+  end
+  stop_background();
+  $display("%s: %0d of 32 reads had a count move during the access", where, moving);
+  if (moving == 0) begin
+    fail($sformatf("%s: no count moved during any read", where));
+  end
+  settle(where);
+endtask
+
+// Reads across each reset, with the counts below eight before it
+task automatic credit_resets(string where);
+  logic [31:0] value;
+  logic [31:0] rdata;
+  bit          slverr;
+  bit          completed;
+  int          total;
+
+  // rst_n alone: a read during it ends with an error
+  spend_credits($sformatf("%s, before rst_n", where), 2, 11);
+  fork
+    reset_clk(1'b1);
+    begin
+      #(apb_period_ns * 2.5);
+      apb_access(1'b0, REG_UCAST_CREDITS, '0, rdata, slverr, completed);
+      if (!completed || !slverr) begin
+        fail($sformatf("%s: read during rst_n ended with completed %0d pslverr %0d, expected an error", where,
+                       completed, slverr));
+      end
+    end
+  join
+  first_count_read($sformatf("%s, after rst_n", where));
+  wait_init(where);
+  wait_vector_taken(where);
+
+  // apb_presetn alone, with a read abandoned and the counts moving meanwhile
+  spend_credits($sformatf("%s, before apb_presetn", where), 5, 13);
+  total = lane_count.sum() - 2;
+  for (int lane = 0; lane < 4; lane++) begin
+    total += (8 - lane_count[lane]) / 2;
+  end
+  fork
+    apb_access(1'b0, REG_UCAST_CREDITS, '0, rdata, slverr, completed);
+    begin
+      while (apb_psel !== 1'b1) begin
+        @(posedge clk);
+      end
+      repeat (2) @(posedge apb_pclk);
+      apb_presetn = 1'b0;
+      return_half();
+      send_frame_of(6, 3'd5, '0, ~held_vector, 2);
+      wait_cycles(300);
+      apb_presetn = 1'b1;
+    end
+  join
+  read_counts($sformatf("%s, after apb_presetn", where), 4'hF, value);
+  if (lane_count.sum() != total) begin
+    fail($sformatf("%s: counts add up to %0d after apb_presetn, expected %0d", where, lane_count.sum(), total));
+  end
+
+  // Both resets
+  spend_credits($sformatf("%s, before both resets", where), 7, 7);
+  reset_both(1'b1);
+  first_count_read($sformatf("%s, after both resets", where));
+  wait_init(where);
+  wait_vector_taken(where);
+
+  // scan_mode rises with rst_n, as the block may change mode only in reset.
+  // The resets then come straight from the pins, a read during the reset
+  // ends with an error, and scan_mode falls a few cycles after the release.
+  spend_credits($sformatf("%s, before scan_mode", where), 4, 10);
+  read_counts($sformatf("%s, before scan_mode", where), 4'hF, value);
+  fork
+    begin
+      @(negedge clk);
+      scan_mode = 1'b1;
+      reset_clk(1'b1);
+    end
+    begin
+      #(apb_period_ns * 2.5);
+      apb_access(1'b0, REG_UCAST_CREDITS, '0, rdata, slverr, completed);
+      if (!completed || !slverr) begin
+        fail($sformatf("%s: read during rst_n in scan_mode ended with completed %0d pslverr %0d", where,
+                       completed, slverr));
+      end
+    end
+  join
+  wait_cycles(4);
+  scan_mode = 1'b0;
+  first_count_read($sformatf("%s, after rst_n in scan_mode", where));
+  wait_init(where);
+  wait_vector_taken(where);
+  receivers_open();
+endtask
+
+// Counts stay through a BIST run, and credits returned during it count. The
+// copies fit in the credits, so the block is empty for the start.
+task automatic credits_in_bist(string where);
+  logic [31:0] value;
+  logic [31:0] status_first;
+  logic [31:0] status_last;
+  longint      target;
+  longint      start;
+
+  hold_credits();
+  target = copies_total + 19;
+  send_frame_of(1, 3'd2, '0, ~held_vector, 9);
+  send_frame_of(5, 3'd3, '0, ~held_vector, 10);
+  wait_lanes_quiet(where, target);
+  start = cycle;
+  while (frames_open != 0 && cycle - start < 2000) begin
+    @(posedge clk);
+  end
+  read_counts(where, 4'hF, value);
+
+  apb_write(REG_BIST_CTRL, 32'h1);
+  model_reset(1'b0);
+  wait_cycles(40);
+  apb_read(REG_STATUS, status_first);
+  read_counts($sformatf("%s, in BIST", where), 4'hF, value);
+  return_half();
+  wait_forced_returns();
+  read_counts($sformatf("%s, returns in BIST", where), 4'hF, value);
+  read_across_return($sformatf("%s, return in a read in BIST", where), lowest_lane(), 24, value);
+  apb_read(REG_STATUS, status_last);
+  if (!status_first[1] || !status_last[1]) begin
+    fail($sformatf("%s: STATUS %02h before the reads and %02h after, expected BIST running", where,
+                   status_first[4:0], status_last[4:0]));
+  end
+  wait_init(where);
+  read_counts($sformatf("%s, after BIST", where), 4'hF, value);
+
+  receivers_open();
+  wait_lanes_quiet(where, copies_total);
+  read_counts($sformatf("%s, credits back", where), 4'hF, value);
+  if (value != CREDITS_RESET) begin
+    fail($sformatf("%s: UCAST_CREDITS %08h with every credit back after BIST", where, value));
+  end
+endtask
diff --git a/tb/mfa_tb_credits.svh b/tb/mfa_tb_credits.svh
new file mode 100644
index 0000000..66b45c9
--- /dev/null
+++ b/tb/mfa_tb_credits.svh
@@ -0,0 +1,52 @@
+// Unicast credit counts as UCAST_CREDITS shows them, and the counts held over a read
+
+int       credit_forced [4] = '{0, 0, 0, 0};
+int       lane_count [4] = '{8, 8, 8, 8};
+bit [3:0] lane_returned = 4'b0;
+int       count_reset_edges = 0;
+
+// Counts held from the read's setup phase to its pready, a bit per count
+bit       count_window_armed = 1'b0;
+bit       count_window_done = 1'b0;
+longint   count_window_setup = 0;
+bit [8:0] count_window [4];
+
+// A copy valid in cycle k was loaded in cycle k-1, so the count of cycle k
+// already lacks it, while a return in cycle k-1 shows only from cycle k. The
+// first rst_n edges are left open, because the reset reaches the counts
+// through the reset pipeline outside scan_mode and at once inside it.
+always @(posedge clk) begin
+  if (!rst_n) begin
+    count_reset_edges++;
+  end else begin
+    count_reset_edges = 0;
+  end
+
+  for (int lane = 0; lane < 4; lane++) begin
+    int count;
+    count = lane_count[lane] + int'(lane_returned[lane]);
+    if (count > 8) begin
+      count = 8;
+    end
+    if (ucast_valid[lane] === 1'b1 && count > 0) begin
+      count--;
+    end
+    if (count_reset_edges >= 4) begin
+      count = 8;
+    end
+    lane_count[lane] = count;
+    lane_returned[lane] = ucast_credit[lane] === 1'b1 && count_reset_edges < 4;
+  end
+
+  if (count_window_armed && !count_window_done && apb_setup_cycle != count_window_setup) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      count_window[lane][lane_count[lane]] = 1'b1;
+      if (count_reset_edges == 2 || count_reset_edges == 3) begin
+        count_window[lane][8] = 1'b1;
+      end
+    end
+    if (apb_pready === 1'b1) begin
+      count_window_done = 1'b1;
+    end
+  end
+end
diff --git a/tb/mfa_tb_ports.svh b/tb/mfa_tb_ports.svh
index 23ceec1..ab1454f 100644
--- a/tb/mfa_tb_ports.svh
+++ b/tb/mfa_tb_ports.svh
@@ -26,6 +26,10 @@ always @(negedge clk) begin
   end
   for (int lane = 0; lane < 4; lane++) begin
     ucast_credit[lane] = credit_owed[lane] > 0 && rst_n && bench.chance(1, credit_percent[lane]);
+    if (credit_forced[lane] != 0) begin
+      ucast_credit[lane] = rst_n;
+      credit_forced[lane]--;
+    end
   end
 end
 
diff --git a/tb/mfa_tb_state.svh b/tb/mfa_tb_state.svh
index 403162a..aa5f340 100644
--- a/tb/mfa_tb_state.svh
+++ b/tb/mfa_tb_state.svh
@@ -8,13 +8,15 @@ localparam logic [11:0] REG_STATUS      = 12'h00C;
 localparam logic [11:0] REG_BIST_CTRL   = 12'h010;
 localparam logic [11:0] REG_BIST_FAIL   = 12'h014;
 localparam logic [11:0] REG_BIST_CYCLES = 12'h018;
+localparam logic [11:0] REG_UCAST_CREDITS = 12'h01C;
 localparam logic [11:0] REG_DBG_QUEUE   = 12'h020;
 localparam logic [11:0] REG_DBG_STATE   = 12'h024;
 localparam logic [11:0] REG_DBG_LO      = 12'h028;
 localparam logic [11:0] REG_DBG_HI      = 12'h02C;
 
-localparam logic [31:0] ID_VALUE        = 32'h4D46_4101;
+localparam logic [31:0] ID_VALUE        = 32'h4D46_4102;
 localparam logic [31:0] SWEEP_RESET     = 32'h0000_0310;
+localparam logic [31:0] CREDITS_RESET   = 32'h0808_0808;
 
 localparam int RESET_GRACE = 4;
 localparam int CLK_RESET_CYCLES = 64;
diff --git a/tb/mfa_tb_tests.svh b/tb/mfa_tb_tests.svh
index 3bde6d6..f027122 100644
--- a/tb/mfa_tb_tests.svh
+++ b/tb/mfa_tb_tests.svh
@@ -619,6 +619,7 @@ task automatic test_bist();
     fail($sformatf("bist quiet: STATUS %02h well after the run, expected done with BIST and the clear over", status[4:0]));
   end
   debug_read_in_clear("bist clear read");
+  credits_in_bist("bist credits");
 
   worst = 0;
   foreach (bist_cycles_seen[i]) begin
@@ -1521,7 +1522,7 @@ task automatic test_regs();
   bit          completed;
   logic [11:0] unlisted [5];
   logic [11:0] zeroed [7];
-  logic [11:0] read_only [7];
+  logic [11:0] read_only [8];
 
   power_on(1'b0, 1'b0, '0);
   apb_read(REG_STATUS, value);
@@ -1532,6 +1533,10 @@ task automatic test_regs();
   if (value != ID_VALUE) begin
     fail($sformatf("regs: ID %08h", value));
   end
+  apb_read(REG_UCAST_CREDITS, value);
+  if (value != CREDITS_RESET) begin
+    fail($sformatf("regs: UCAST_CREDITS %08h after reset", value));
+  end
   apb_read(REG_CTRL, value);
   if (value[0] != 1'b0) begin
     fail("regs: CTRL not 0 after reset");
@@ -1574,7 +1579,8 @@ task automatic test_regs();
   end
 
   // Read-only registers ignore writes without an error
-  read_only = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_BIST_CYCLES, REG_DBG_STATE, REG_DBG_LO, REG_DBG_HI};
+  read_only = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_BIST_CYCLES, REG_UCAST_CREDITS, REG_DBG_STATE, REG_DBG_LO,
+                REG_DBG_HI};
   foreach (read_only[i]) begin
     apb_access(1'b1, read_only[i], 32'h5A5A_A5A5, rdata, slverr, completed);
     if (!completed || slverr) begin
@@ -1593,9 +1599,13 @@ task automatic test_regs();
   if (value != 0) begin
     fail("regs: DBG_STATE changed by a write");
   end
+  apb_read(REG_UCAST_CREDITS, value);
+  if (value != CREDITS_RESET) begin
+    fail($sformatf("regs: UCAST_CREDITS reads %08h after a write", value));
+  end
 
   // Addresses not listed
-  unlisted = '{12'h01C, 12'h030, 12'h100, 12'h800, 12'hFFC};
+  unlisted = '{12'h03C, 12'h030, 12'h100, 12'h800, 12'hFFC};
   foreach (unlisted[i]) begin
     apb_access(1'b0, unlisted[i], '0, rdata, slverr, completed);
     if (!completed || !slverr || rdata != 0) begin
@@ -1665,6 +1675,11 @@ task automatic test_regs();
   for (int slice = 0; slice < 8; slice++) begin
     idle_probe(slice, 7, $sformatf("regs idle slice %0d", slice));
   end
+
+  // UCAST_CREDITS while copies leave and credits return
+  credit_counts("regs credits");
+  credit_reads_moving("regs credits moving");
+  credit_resets("regs credits");
 endtask
 
 // One slice alone: a long copy stream, then a frame with a descriptor only. The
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
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index af3af29..e1c85dd 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -233,7 +233,7 @@ module xcheck_tb;
       apb_read(12'h000, data, error);
       attempts++;
     end while (error === 1'b1 && attempts < 16);
-    if (error !== 1'b0 || data !== 32'h4D46_4101) begin
+    if (error !== 1'b0 || data !== 32'h4D46_4102) begin
       read_errors++;
       $error("ID reads %h with pslverr %b after %0d attempts", data, error, attempts);
     end
