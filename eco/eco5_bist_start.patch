diff --git a/rtl/mfa_frame_packer.sv b/rtl/mfa_frame_packer.sv
--- a/rtl/mfa_frame_packer.sv
+++ b/rtl/mfa_frame_packer.sv
@@ -524,10 +524,11 @@
     end
   end
 
-  // Debug answer
+  // Debug answer. A read still in stage two when reset comes answers zero
+  // words, since the SRAM read data may then be the BIST pattern.
   assign debug_valid = s2_valid & s2_debug;
-  assign debug_state = {src_age, src_seq, src_class, src_count, src_first};
-  assign debug_residue = src_fanout;
+  assign debug_state = rst_n ? {src_age, src_seq, src_class, src_count, src_first} : '0;
+  assign debug_residue = rst_n ? src_fanout : '0;
 
   // ---------------------------------------------------------------------
   // Outputs to the hand-off
diff --git a/rtl/mfa_slice.sv b/rtl/mfa_slice.sv
--- a/rtl/mfa_slice.sv
+++ b/rtl/mfa_slice.sv
@@ -124,7 +124,11 @@
 
   // Front reset and the hand-off's init pulse at the end of BIST. The front
   // reset is a register of its own, so that no gate on bist_active sits on a
-  // path from the SRAM read data to the packer's flops and clock gates.
+  // path from the SRAM read data to the packer's flops and clock gates. It
+  // takes the port as well as bist_active_q, so the packer is in reset from
+  // the cycle in which the wrappers first pass the test data: a sweep visit
+  // or debug read already in stage two then closes nothing and answers zero
+  // words.
   logic front_reset_n;
   logic bist_ended;
   logic init;
@@ -136,7 +140,7 @@
       front_reset_n <= 1'b0;
       bist_ended <= 1'b0;
     end else begin
-      front_reset_n <= ~bist_active_q;
+      front_reset_n <= ~(bist_active | bist_active_q);
       bist_ended <= bist_active_q;
     end
   end
diff --git a/tb/mfa_tb.sv b/tb/mfa_tb.sv
--- a/tb/mfa_tb.sv
+++ b/tb/mfa_tb.sv
@@ -5,6 +5,7 @@
 
   real clk_period_ns = 1.176;
   real apb_period_ns = 10.0;
+  real apb_hold_until = 0.0;
 
   logic         clk;
   logic         rst_n;
@@ -119,6 +120,7 @@
     `include "mfa_tb_credit_tests.svh"
     `include "mfa_tb_flag_tests.svh"
     `include "mfa_tb_sweep_tests.svh"
+    `include "mfa_tb_bist_start_tests.svh"
 
     function automatic void finish_run();
       $display("run %s: %0d arrivals, %0d frame descriptors, %0d copies, %0d free words, %0d queues compared, %0d cycles",
@@ -149,7 +151,11 @@
       case (name)
         "workload":   test_workload();
         "elig":       test_elig();
-        "bist":       test_bist();
+        "bist": begin
+          test_bist();
+          restart();
+          test_bist_start_sweep();
+        end
         "bist_fault": test_bist_fault();
         "resets": begin
           test_resets();
@@ -180,6 +186,7 @@
         "sweep_interval2": test_sweep_interval2();
         "reset_valids":    test_reset_valids();
         "slot_train":      test_slot_train();
+        "bist_start_sweep": test_bist_start_sweep();
         default:      fail($sformatf("unknown test %s", name));
       endcase
       finish_run();
@@ -201,7 +208,14 @@
       forever #(clk_period_ns / 2.0) clk = ~clk;
       begin
         #(3.3);
-        forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
+        forever begin
+          #(apb_period_ns / 2.0);
+          // A run can hold apb_pclk high to place its next falling edge
+          if (apb_pclk && apb_hold_until > $realtime) begin
+            #(apb_hold_until - $realtime);
+          end
+          apb_pclk = ~apb_pclk;
+        end
       end
     join_none
   end
diff --git a/tb/mfa_tb_bist_start_tests.svh b/tb/mfa_tb_bist_start_tests.svh
new file mode 100644
--- /dev/null
+++ b/tb/mfa_tb_bist_start_tests.svh
@@ -0,0 +1,258 @@
+// BIST starts against the idle sweep, with SWEEP at its reset value
+
+// Lanes and outputs from a BIST start to the end of the clear after it
+bit           start_watching = 1'b0;
+bit           start_window = 1'b0;
+longint       lanes_closed = -1;
+longint       lanes_opened = -1;
+int           window_frames = 0;
+int           window_copies = 0;
+int           window_frees = 0;
+logic [127:0] window_frame_word;
+logic [47:0]  window_copy_word;
+logic [23:0]  window_free_word;
+
+// Counted like fail(), but always printed, because the scoreboard's own
+// errors for the same words can use up the 40 lines of fail() first
+function automatic void fail_shown(string message);
+  errors++;
+  $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
+endfunction
+
+task automatic start_window_monitor();
+  start_watching = 1'b1;
+  fork
+    while (start_watching) begin
+      @(posedge clk);
+      if (start_window) begin
+        if (lanes_closed < 0 && !desc0_ready && !desc1_ready) begin
+          lanes_closed = cycle;
+        end else if (lanes_closed >= 0 && lanes_opened < 0 && (desc0_ready || desc1_ready)) begin
+          lanes_opened = cycle;
+        end
+        if (frame_valid && frame_ready) begin
+          if (window_frames == 0) begin
+            window_frame_word = frame_data;
+          end
+          window_frames++;
+        end
+        for (int lane = 0; lane < 4; lane++) begin
+          if (ucast_valid[lane]) begin
+            if (window_copies == 0) begin
+              window_copy_word = ucast_data[lane];
+            end
+            window_copies++;
+          end
+        end
+        for (int lane = 0; lane < 2; lane++) begin
+          if (free_valid[lane] && free_ready[lane]) begin
+            if (window_frees == 0) begin
+              window_free_word = free_data[lane];
+            end
+            window_frees++;
+          end
+        end
+      end
+    end
+  join_none
+endtask
+
+task automatic stop_start_window_monitor();
+  start_watching = 1'b0;
+  @(posedge clk);
+endtask
+
+// Cells on both lanes, two sets of the pool in every bundle
+function automatic void pool_pairs(int bundles);
+  for (int b = 0; b < bundles; b++) begin
+    int first_pick;
+    int second_pick;
+    first_pick = rand_below(0, pool_fanout.size());
+    second_pick = (first_pick + 1 + rand_below(0, pool_fanout.size() - 1)) % pool_fanout.size();
+    send_pair(pool_fanout[first_pick], pool_class[first_pick], pool_fanout[second_pick], pool_class[second_pick]);
+  end
+endfunction
+
+// Drain through CTRL until STATUS.idle reads 1
+task automatic drain_until_idle(string where);
+  logic [31:0] status;
+  void'(model_close_all());
+  apb_write(REG_CTRL, 32'h1);
+  status = '0;
+  for (int poll = 0; poll < 100 && !status[0]; poll++) begin
+    wait_cycles(16);
+    apb_read(REG_STATUS, status);
+  end
+  if (!status[0]) begin
+    fail($sformatf("%s: STATUS.idle still 0 with CTRL.drain set", where));
+  end
+  report_open(where);
+  apb_write(REG_CTRL, 32'h0);
+endtask
+
+// The integration procedure's BIST start and run. The APB slave raises its
+// request on the second rising apb_pclk edge after apb_psel. apb_pclk is held
+// high before the write so that this edge comes in the middle of a chosen clk
+// cycle, and the synchronizer takes the request at a known clk edge. The lanes
+// then close delay cycles after that cycle, which is chosen to close them at
+// the given sweep phase counted from reference. A phase below zero takes the
+// first cycle that can be reached. Returns the cycle the lanes closed in, and
+// the delay as measured.
+task automatic bist_from_idle(string where, longint reference, int phase, inout int delay, output longint closed);
+  logic [31:0] rdata;
+  logic [31:0] status;
+  logic [31:0] state;
+  logic [31:0] low;
+  logic [31:0] high;
+  logic [31:0] fail_bits;
+  logic [31:0] cycles_value;
+  bit          slverr;
+  bit          completed;
+  longint      request_cycle;
+
+  // Place the start
+  closed = -1;
+  wait_cycles(24);
+  @(posedge clk);
+  #(clk_period_ns / 4.0);
+  request_cycle = cycle + longint'($ceil(($realtime + 2.5 * apb_period_ns - clk_rise_time - 0.5 * clk_period_ns)
+                                         / clk_period_ns));
+  while (phase >= 0 && (request_cycle + delay - reference) % 16 != phase) begin
+    request_cycle++;
+  end
+  apb_hold_until = clk_rise_time + real'(request_cycle - cycle) * clk_period_ns + 0.5 * clk_period_ns
+                   - 1.5 * apb_period_ns;
+
+  lanes_closed = -1;
+  lanes_opened = -1;
+  window_frames = 0;
+  window_copies = 0;
+  window_frees = 0;
+  start_window = 1'b1;
+  apb_access(1'b1, REG_BIST_CTRL, 32'h1, rdata, slverr, completed);
+  if (!completed || slverr) begin
+    fail($sformatf("%s: BIST start after STATUS.idle ended with completed %0d pslverr %0d", where, completed, slverr));
+    start_window = 1'b0;
+    return;
+  end
+  model_reset(1'b0);
+
+  // Debug read as soon as the start has been taken
+  apb_write(REG_DBG_QUEUE, 32'(queue_key(pool_fanout[0], pool_class[0])));
+  apb_read(REG_DBG_STATE, state);
+  apb_read(REG_DBG_LO, low);
+  apb_read(REG_DBG_HI, high);
+  apb_read(REG_STATUS, status);
+  if (!status[1]) begin
+    fail($sformatf("%s: STATUS %02h after the debug read, expected BIST running", where, status[4:0]));
+  end else if (state != 0 || {high, low} != 0) begin
+    fail($sformatf("%s: debug read in BIST returned state %08h residue %h, expected zero words", where, state,
+                   {high, low}));
+  end
+
+  // Run and clear over
+  wait_cycles(4800);
+  for (int poll = 0; poll < 100 && (status[1] || status[3]); poll++) begin
+    wait_cycles(32);
+    apb_read(REG_STATUS, status);
+  end
+  start_window = 1'b0;
+  if (status[1] || status[3]) begin
+    fail($sformatf("%s: STATUS %02h, BIST or the clear still running", where, status[4:0]));
+    return;
+  end
+  apb_read(REG_BIST_FAIL, fail_bits);
+  apb_read(REG_BIST_CYCLES, cycles_value);
+  if (fail_bits != 0) begin
+    fail($sformatf("%s: fail bits %08h on fault-free macros", where, fail_bits));
+  end
+
+  if (window_frames != 0 || window_copies != 0 || window_frees != 0) begin
+    fail_shown($sformatf("%s: %0d frame descriptors (first cell %05h count %0d sequence %0d), %0d unicast copies (first cell %05h) and %0d free words (first cell %05h count %0d) left the block between the BIST start and the end of the clear",
+                         where, window_frames, window_frame_word[83:64], window_frame_word[87:84],
+                         window_frame_word[105:102], window_copies, window_copy_word[25:6], window_frees,
+                         window_free_word[19:0], window_free_word[23:20]));
+  end
+  if (lanes_closed < 0 || lanes_opened < 0) begin
+    fail($sformatf("%s: descriptor lanes did not close and open again around the run", where));
+    return;
+  end
+  if (lanes_opened - lanes_closed < longint'(cycles_value[15:0]) + 256) begin
+    fail($sformatf("%s: lanes open again %0d cycles after the start, before the run of %0d cycles and the clear were over",
+                   where, lanes_opened - lanes_closed, cycles_value[15:0]));
+  end
+  if (phase >= 0 && lanes_closed - request_cycle != delay) begin
+    $display("%s: lanes closed %0d cycles after the request, expected %0d", where, lanes_closed - request_cycle, delay);
+  end
+  delay = int'(lanes_closed - request_cycle);
+  closed = lanes_closed;
+endtask
+
+task automatic test_bist_start_sweep();
+  localparam int STARTS = 16;
+  localparam int EXTRA_STARTS = 4;
+  logic [31:0] sweep;
+  longint      reference;
+  longint      closed;
+  int          delay;
+  int          phase;
+  int          met;
+  int          target;
+  bit          phase_met [16];
+  int          run;
+
+  power_on(1'b0, 1'b1, 64'hFFFF_0000_FFFF_FFFF);
+  apb_read(REG_SWEEP, sweep);
+  if (sweep != SWEEP_RESET) begin
+    fail($sformatf("bist_start_sweep: SWEEP reads %08h, expected its reset value %08h", sweep, SWEEP_RESET));
+  end
+  build_pool(24, 6);
+  start_window_monitor();
+
+  // First run straight after rst_n, at any phase
+  delay = 0;
+  bist_from_idle("bist_start_sweep first run", 0, -1, delay, closed);
+  reference = lanes_opened;
+
+  // Later starts, each at the next sweep phase
+  phase_met = '{default: 1'b0};
+  met = 0;
+  run = 0;
+  while (reference >= 0 && (run < STARTS || (met < 16 && run < STARTS + EXTRA_STARTS))) begin
+    target = run;
+    if (run >= STARTS) begin
+      target = 0;
+      while (phase_met[target]) begin
+        target++;
+      end
+    end
+    pool_pairs(24);
+    wait_sent(20);
+    drain_until_idle($sformatf("bist_start_sweep run %0d", run));
+    bist_from_idle($sformatf("bist_start_sweep run %0d", run), reference, target, delay, closed);
+    if (closed < 0) begin
+      break;
+    end
+    phase = int'((closed - reference) % 16);
+    $display("bist_start_sweep run %0d: lanes closed %0d cycles after they opened, sweep phase %0d of 16 (asked %0d)",
+             run, closed - reference, phase, target);
+    if (!phase_met[phase]) begin
+      phase_met[phase] = 1'b1;
+      met++;
+    end
+    reference = lanes_opened;
+    run++;
+  end
+  stop_start_window_monitor();
+  if (met < 16) begin
+    fail($sformatf("bist_start_sweep: %0d BIST starts met %0d of the 16 sweep phases", run, met));
+  end
+
+  // Traffic after the last run
+  pool_pairs(48);
+  wait_sent(20);
+  settle("bist_start_sweep after");
+  compare_queues("bist_start_sweep after", 8, 16);
+  drain_until_idle("bist_start_sweep drain");
+  check_idle("bist_start_sweep drain");
+endtask
