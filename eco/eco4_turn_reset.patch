diff --git a/rtl/mfa_frame_packer.sv b/rtl/mfa_frame_packer.sv
--- a/rtl/mfa_frame_packer.sv
+++ b/rtl/mfa_frame_packer.sv
@@ -243,7 +243,12 @@
   assign read_cycle = pick_valid & port_free;
   assign read_queue = pick_bg ? bg_queue : arr_queue;
 
-  // Turn and round robin
+  // Turn and round robin. A waiting background visit takes the next turn once
+  // the arrival picked in its place has issued, or found the port free and
+  // still did not. An arrival that waits only for the port held by stage two
+  // keeps its turn, so a sweep that requests in every cycle cannot starve it.
+  // Stage two never holds the port two cycles running, so the background's
+  // turn still comes in the next cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bg_turn <= 1'b0;
@@ -251,7 +256,7 @@
     end else begin
       if (debug_taken || sweep_taken) begin
         bg_turn <= 1'b0;
-      end else if (bg_valid && !pick_bg) begin
+      end else if (bg_valid && !pick_bg && (arr_ready || port_free)) begin
         bg_turn <= 1'b1;
       end
 
diff --git a/rtl/mfa_output_merge.sv b/rtl/mfa_output_merge.sv
--- a/rtl/mfa_output_merge.sv
+++ b/rtl/mfa_output_merge.sv
@@ -2,6 +2,7 @@
 module mfa_output_merge (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          sync_rst_n,
   input  logic          scan_en,
 
   // Slice ports, slice s in bits [s*W +: W]
@@ -64,6 +65,9 @@
   logic         copy_idle;
   logic         frame_idle;
   logic         free_idle;
+  logic         frame_out_valid;
+  logic         free0_out_valid;
+  logic         free1_out_valid;
 
   mfa_copy_merge u_copy (
     .clk(clk),
@@ -88,10 +92,17 @@
     .idle(copy_idle)
   );
 
-  assign ucast0_valid = lane_valid[0];
-  assign ucast1_valid = lane_valid[1];
-  assign ucast2_valid = lane_valid[2];
-  assign ucast3_valid = lane_valid[3];
+  // The merges enter reset two edges after the reset synchronizer, so the
+  // valid outputs take the synchronizer's output, as the top's ready outputs
+  // do, and fall as soon as rst_n is asserted. What the merges do in those
+  // edges is cleared with them.
+  assign ucast0_valid = lane_valid[0] & sync_rst_n;
+  assign ucast1_valid = lane_valid[1] & sync_rst_n;
+  assign ucast2_valid = lane_valid[2] & sync_rst_n;
+  assign ucast3_valid = lane_valid[3] & sync_rst_n;
+  assign frame_valid = frame_out_valid & sync_rst_n;
+  assign free0_valid = free0_out_valid & sync_rst_n;
+  assign free1_valid = free1_out_valid & sync_rst_n;
   assign ucast0_data = lane_data[0 +: 48];
   assign ucast1_data = lane_data[48 +: 48];
   assign ucast2_data = lane_data[96 +: 48];
@@ -106,7 +117,7 @@
     .frm_ready(frm_ready),
     .frm_data(frm_data),
     .frame_taken(frame_taken),
-    .frame_valid(frame_valid),
+    .frame_valid(frame_out_valid),
     .frame_ready(frame_ready),
     .frame_data(frame_data),
     .frame_left(frame_left),
@@ -131,10 +142,10 @@
     .frame_left_slice(frame_left_slice),
     .frame_left_epoch(frame_left_epoch),
     .epoch(epoch),
-    .free0_valid(free0_valid),
+    .free0_valid(free0_out_valid),
     .free0_ready(free0_ready),
     .free0_data(free0_data),
-    .free1_valid(free1_valid),
+    .free1_valid(free1_out_valid),
     .free1_ready(free1_ready),
     .free1_data(free1_data),
     .idle(free_idle)
diff --git a/rtl/mfa_top.sv b/rtl/mfa_top.sv
--- a/rtl/mfa_top.sv
+++ b/rtl/mfa_top.sv
@@ -56,9 +56,9 @@
   // Resets. Both are released through a synchronizer in their own domain. The
   // clk reset then passes a root register at the pin and one register per
   // region, so every top flop leaves reset on the same edge and each slice one
-  // edge later, behind its own pin register. The ready outputs also take the
-  // synchronizer output and fall as soon as rst_n is asserted. In scan_mode the
-  // pins control every reset directly.
+  // edge later, behind its own pin register. The ready and valid outputs also
+  // take the synchronizer output and fall as soon as rst_n is asserted. In
+  // scan_mode the pins control every reset directly.
   logic       core_reset_n;
   logic       apb_reset_n;
   logic       reset_root;
@@ -216,6 +216,7 @@
   mfa_output_merge u_output_merge (
     .clk(clk),
     .rst_n(merge_reset_n),
+    .sync_rst_n(core_reset_n),
     .scan_en(scan_en),
     .copy0_valid(copy0_valid),
     .copy0_ready(copy0_ready),
diff --git a/tb/mfa_tb.sv b/tb/mfa_tb.sv
--- a/tb/mfa_tb.sv
+++ b/tb/mfa_tb.sv
@@ -118,6 +118,7 @@
     `include "mfa_tb_review.svh"
     `include "mfa_tb_credit_tests.svh"
     `include "mfa_tb_flag_tests.svh"
+    `include "mfa_tb_sweep_tests.svh"
 
     function automatic void finish_run();
       $display("run %s: %0d arrivals, %0d frame descriptors, %0d copies, %0d free words, %0d queues compared, %0d cycles",
@@ -131,7 +132,9 @@
       $finish;
     endfunction
 
-    task automatic run(string name);
+    // Model and receivers as at the start of a run, also between the parts
+    // of a run
+    task automatic restart();
       for (int key = 0; key < 2048; key++) begin
         queues[key].used = 1'b0;
       end
@@ -139,19 +142,44 @@
       model_forget_eligibility();
       receivers_reset();
       receivers_open();
+    endtask
+
+    task automatic run(string name);
+      restart();
       case (name)
         "workload":   test_workload();
         "elig":       test_elig();
         "bist":       test_bist();
         "bist_fault": test_bist_fault();
-        "resets":     test_resets();
-        "collisions": test_collisions();
+        "resets": begin
+          test_resets();
+          restart();
+          test_reset_valids();
+        end
+        "collisions": begin
+          test_collisions();
+          restart();
+          test_slot_train();
+        end
         "cases":      test_cases();
         "stress":     test_stress();
-        "sweep":      test_sweep();
+        "sweep": begin
+          test_sweep();
+          restart();
+          test_sweep_interval1();
+          restart();
+          test_sweep_drain();
+          restart();
+          test_sweep_interval2();
+        end
         "random":     test_random();
         "regs":       test_regs();
         "records":    test_records();
+        "sweep_interval1": test_sweep_interval1();
+        "sweep_drain":     test_sweep_drain();
+        "sweep_interval2": test_sweep_interval2();
+        "reset_valids":    test_reset_valids();
+        "slot_train":      test_slot_train();
         default:      fail($sformatf("unknown test %s", name));
       endcase
       finish_run();
diff --git a/tb/mfa_tb_sweep_tests.svh b/tb/mfa_tb_sweep_tests.svh
--- a/tb/mfa_tb_sweep_tests.svh
+++ b/tb/mfa_tb_sweep_tests.svh
@@ -0,0 +1,419 @@
+// Runs on the sweep taking turns with arriving cells, and on the valid outputs in rst_n
+
+// Longest run of cycles in which a lane offered a descriptor and it was not
+// taken, and the longest run without a hand-off while frames were owed
+int     lane_wait_longest [2];
+longint lane_wait_at [2];
+longint handoff_gap_longest = 0;
+bit     lane_wait_running = 1'b0;
+
+task automatic lane_wait_monitor();
+  int     waiting [2];
+  longint outputs;
+  longint changed;
+  lane_wait_running = 1'b1;
+  lane_wait_longest = '{0, 0};
+  lane_wait_at = '{0, 0};
+  handoff_gap_longest = 0;
+  waiting = '{0, 0};
+  outputs = frames_total + copies_total + frees_total;
+  changed = cycle;
+  fork
+    while (lane_wait_running) begin
+      @(posedge clk);
+      for (int lane = 0; lane < 2; lane++) begin
+        if (rst_n && (lane == 0 ? desc0_valid && !desc0_ready : desc1_valid && !desc1_ready)) begin
+          waiting[lane]++;
+        end else begin
+          waiting[lane] = 0;
+        end
+        if (waiting[lane] > lane_wait_longest[lane]) begin
+          lane_wait_longest[lane] = waiting[lane];
+          lane_wait_at[lane] = cycle;
+        end
+      end
+      if (frames_total + copies_total + frees_total != outputs || (frames_open == 0 && model_partial_frames() == 0)) begin
+        outputs = frames_total + copies_total + frees_total;
+        changed = cycle;
+      end
+      if (cycle - changed > handoff_gap_longest) begin
+        handoff_gap_longest = cycle - changed;
+      end
+    end
+  join_none
+endtask
+
+task automatic stop_lane_wait_monitor();
+  lane_wait_running = 1'b0;
+  @(posedge clk);
+endtask
+
+function automatic void check_lane_waits(string where, int bound);
+  $display("%s: longest wait of an offered descriptor %0d cycles on lane 0 (cycle %0d), %0d on lane 1 (cycle %0d)",
+           where, lane_wait_longest[0], lane_wait_at[0], lane_wait_longest[1], lane_wait_at[1]);
+  for (int lane = 0; lane < 2; lane++) begin
+    if (lane_wait_longest[lane] > bound) begin
+      fail($sformatf("%s: desc%0d offered for %0d cycles without being taken (up to cycle %0d), bound %0d",
+                     where, lane, lane_wait_longest[lane], lane_wait_at[lane], bound));
+    end
+  end
+endfunction
+
+// Sets whose cells take the set's fanout and an alias of the same queue in
+// turn, so that every frame holds one cell and the model closes it on the next
+// cell, wherever the sweep closes it in the block
+logic [63:0] alt_fanout [$];
+logic [2:0]  alt_class [$];
+bit          alt_phase [$];
+
+function automatic void build_alternating(int count, int ones, int slices = 8);
+  alt_fanout.delete();
+  alt_class.delete();
+  alt_phase.delete();
+  for (int i = 0; i < count; i++) begin
+    logic [2:0]  cls;
+    logic [63:0] fanout;
+    cls = 3'(rand32(0));
+    fanout = set_in_slice(i % slices, cls, ones);
+    alt_fanout.push_back(fanout);
+    alt_class.push_back(cls);
+    alt_phase.push_back(1'b0);
+    sweep_may_close[queue_key(fanout, cls)] = 1'b1;
+  end
+endfunction
+
+function automatic logic [95:0] alternating_desc(int pick);
+  logic [63:0] fanout;
+  fanout = alt_fanout[pick];
+  if (alt_phase[pick] && (fanout ^ null_fanout(pick)) != '0) begin
+    fanout ^= null_fanout(pick);
+  end
+  alt_phase[pick] = !alt_phase[pick];
+  return make_desc(fanout, alt_class[pick], take_cell());
+endfunction
+
+// One bundle a cycle for the given cycles, each lane offered with the given
+// chance. The two lanes of a bundle never name one set, so the model sees each
+// set's cells in the order that they were made.
+function automatic int offer_timeline(int cycles, int percent);
+  int offered;
+  offered = 0;
+  for (int c = 0; c < cycles; c++) begin
+    bundle_t bundle;
+    int      pick0;
+    int      pick1;
+    bundle.valid0 = chance(0, percent);
+    bundle.valid1 = chance(0, percent);
+    bundle.data0 = '0;
+    bundle.data1 = '0;
+    pick0 = rand_below(0, alt_fanout.size());
+    pick1 = (pick0 + 1 + rand_below(0, alt_fanout.size() - 1)) % alt_fanout.size();
+    if (bundle.valid0) begin
+      bundle.data0 = alternating_desc(pick0);
+      offered++;
+    end
+    if (bundle.valid1) begin
+      bundle.data1 = alternating_desc(pick1);
+      offered++;
+    end
+    stim_q.push_back(bundle);
+  end
+  return offered;
+endfunction
+
+// Every bundle taken by the end of the timeline, give or take slack cycles
+task automatic check_timeline(string where, int cycles, int slack, int offered, longint start, longint arrivals_before);
+  while ((stim_q.size() != 0 || lane_pending != 2'b00) && cycle - start < cycles + slack) begin
+    @(posedge clk);
+  end
+  $display("%s: %0d of %0d descriptors offered over %0d cycles taken after %0d cycles", where,
+           arrivals_total - arrivals_before, offered, cycles, cycle - start);
+  if (stim_q.size() != 0 || lane_pending != 2'b00) begin
+    fail($sformatf("%s: %0d of %0d descriptors offered over %0d cycles still not taken after %0d cycles", where,
+                   offered - (arrivals_total - arrivals_before), offered, cycles, cycle - start));
+    stim_q.delete();
+  end
+endtask
+
+// STATUS.idle read until it is 1
+task automatic wait_idle_status(string where, int limit);
+  logic [31:0] status;
+  longint      start;
+  start = cycle;
+  apb_read(REG_STATUS, status);
+  while (!status[0] && cycle - start < limit) begin
+    wait_cycles(16);
+    apb_read(REG_STATUS, status);
+  end
+  $display("%s: STATUS.idle %0d %0d cycles after traffic stopped", where, status[0], cycle - start);
+  if (!status[0]) begin
+    fail($sformatf("%s: STATUS.idle still 0 %0d cycles after traffic stopped (%0d partial frames, %0d frames open in the model)",
+                   where, cycle - start, model_partial_frames(), frames_open));
+  end
+endtask
+
+// SWEEP interval 1, idle_limit 1: the sweep asks for a visit in every cycle,
+// and a visit to a queue not held in the slice's flops takes two. Three cells
+// for each slice in turn, one a cycle on lane 0. Each partial frame closes
+// within a sweep round of its last cell, 256 visits of at most two cycles,
+// plus the way out to the ports.
+task automatic test_sweep_interval1();
+  localparam int ROUND = 512;
+  localparam int SLACK = 64;
+  logic [63:0] fanout [8];
+  logic [2:0]  cls [8];
+  logic [19:0] first [8];
+  longint      start;
+  longint      latency;
+  longint      worst;
+
+  power_on(1'b0, 1'b0, '0);
+  apb_write(REG_SWEEP, 32'h0000_0101);
+  present_vector(UPPER_HALF);
+  wait_vector_taken("sweep_interval1");
+  for (int s = 0; s < 8; s++) begin
+    cls[s] = 3'(rand32(0));
+    fanout[s] = set_in_slice(s, cls[s], 6);
+    sweep_may_close[queue_key(fanout[s], cls[s])] = 1'b1;
+  end
+  $display("sweep_interval1: cells offered from cycle %0d", cycle);
+  for (int s = 0; s < 8; s++) begin
+    first[s] = send(fanout[s], cls[s], 0);
+    void'(send(fanout[s], cls[s], 0));
+    void'(send(fanout[s], cls[s], 0));
+  end
+  wait_sent(0);
+  start = cycle;
+  while (frames_open + model_partial_frames() != 0 && cycle - start < ROUND + 2 * SLACK) begin
+    @(posedge clk);
+  end
+  worst = 0;
+  for (int s = 0; s < 8; s++) begin
+    if (!frames.exists(int'(first[s]))) begin
+      fail($sformatf("sweep_interval1: frame %05h of slice %0d (queue %03h) not closed %0d cycles after its last cell",
+                     first[s], s, queue_key(fanout[s], cls[s]), cycle - queues[queue_key(fanout[s], cls[s])].last_arrival));
+    end else begin
+      latency = frames[int'(first[s])].closed_at - frames[int'(first[s])].last_arrival;
+      if (latency > worst) begin
+        worst = latency;
+      end
+      if (latency > ROUND + SLACK) begin
+        fail($sformatf("sweep_interval1: frame %05h of slice %0d left %0d cycles after its last cell, more than a sweep round",
+                       first[s], s, latency));
+      end
+      if (frames[int'(first[s])].count != 3) begin
+        fail($sformatf("sweep_interval1: frame %05h of slice %0d closed with %0d cells", first[s], s,
+                       frames[int'(first[s])].count));
+      end
+    end
+  end
+  $display("sweep_interval1: slowest frame left %0d cycles after its last cell", worst);
+  settle("sweep_interval1");
+  wait_idle_status("sweep_interval1", 600);
+  check_idle("sweep_interval1");
+  compare_queues("sweep_interval1", 8);
+endtask
+
+// CTRL.drain set on an empty block, then 0.3 descriptors a cycle on each lane.
+// The sweep runs at up to one visit a cycle and takes turns with arriving
+// cells (Registers, CTRL), so the lanes keep taking descriptors at the offered
+// rate and frames keep closing. Once traffic stops the block empties with
+// drain still set.
+task automatic test_sweep_drain();
+  localparam int CYCLES = 3000;
+  localparam int WAIT_BOUND = 16;
+  localparam int GAP_BOUND = 600;
+  int     offered;
+  longint start;
+  longint arrivals_before;
+
+  power_on(1'b1, 1'b1, 64'hFFFF_0000_FFFF_FFFF);
+  build_alternating(128, 4);
+  apb_write(REG_CTRL, 32'h1);
+  wait_cycles(20);
+  lane_wait_monitor();
+  arrivals_before = arrivals_total;
+  start = cycle;
+  offered = offer_timeline(CYCLES, 30);
+  check_timeline("sweep_drain", CYCLES, CYCLES / 20, offered, start, arrivals_before);
+  stop_lane_wait_monitor();
+  check_lane_waits("sweep_drain", WAIT_BOUND);
+  $display("sweep_drain: longest run without a hand-off while frames were owed %0d cycles", handoff_gap_longest);
+  if (handoff_gap_longest > GAP_BOUND) begin
+    fail($sformatf("sweep_drain: no frame left for %0d cycles while frames were owed", handoff_gap_longest));
+  end
+  wait_idle_status("sweep_drain", 1500);
+  if (model_partial_frames() != 0 || frames_open != 0) begin
+    fail($sformatf("sweep_drain: STATUS.idle with %0d partial and %0d closed frames owed in the model",
+                   model_partial_frames(), frames_open));
+  end
+  apb_write(REG_CTRL, 32'h0);
+  settle("sweep_drain");
+  check_idle("sweep_drain");
+  compare_queues("sweep_drain", 8, 32);
+endtask
+
+// SWEEP interval 2, idle_limit 1, 0.6 descriptors a cycle over 48 sets in
+// three slices, more queues than each slice holds in its flops, so that cells
+// keep meeting sweep visits that take the SRAM port. An offered descriptor
+// waits a few cycles at most.
+task automatic test_sweep_interval2();
+  localparam int CYCLES = 4000;
+  localparam int WAIT_BOUND = 16;
+  int     offered;
+  longint start;
+  longint arrivals_before;
+
+  power_on(1'b1, 1'b1, 64'hFFFF_0000_FFFF_FFFF);
+  build_alternating(48, 5, 3);
+  apb_write(REG_SWEEP, 32'h0000_0102);
+  wait_cycles(20);
+  lane_wait_monitor();
+  arrivals_before = arrivals_total;
+  start = cycle;
+  offered = offer_timeline(CYCLES, 30);
+  check_timeline("sweep_interval2", CYCLES, CYCLES / 20, offered, start, arrivals_before);
+  stop_lane_wait_monitor();
+  check_lane_waits("sweep_interval2", WAIT_BOUND);
+  settle("sweep_interval2");
+  compare_queues("sweep_interval2", 8, 32);
+  drain_all("sweep_interval2 drain");
+endtask
+
+// rst_n asserted 800 ps after a rising clk edge N. From edge N+1 on, every
+// valid output is low while rst_n is low, as the ready outputs are (Resets).
+// Returns the valids seen just before the assertion.
+task automatic reset_after_edge(string where, output logic [6:0] busy);
+  int edges;
+  #(0.8);
+  busy = {free_valid, frame_valid, ucast_valid};
+  rst_n = 1'b0;
+  clk_reset_asserted(1'b1);
+  edges = 0;
+  while (edges < CLK_RESET_CYCLES) begin
+    @(posedge clk);
+    edges++;
+    if (ucast_valid != 4'b0 || frame_valid || free_valid != 2'b0) begin
+      fail($sformatf("%s: valid high at edge %0d of rst_n (ucast %b frame %b free %b)", where, edges, ucast_valid,
+                     frame_valid, free_valid));
+    end
+    if (desc0_ready || desc1_ready || elig_ready) begin
+      fail($sformatf("%s: ready high at edge %0d of rst_n (desc %b%b elig %b)", where, edges, desc1_ready, desc0_ready,
+                     elig_ready));
+    end
+  end
+  #(clk_period_ns * 0.3);
+  release_clk_reset();
+  first_access_after_clk_reset(where);
+  wait_vector_taken(where);
+endtask
+
+// Copies on all four unicast lanes, frame descriptors and free words moving,
+// and rst_n asserted between edges at several moments: in plain traffic, with
+// the frame port and free lanes stalled so that their words wait, and as a
+// lone frame's descriptor reaches the frame port.
+task automatic test_reset_valids();
+  localparam logic [63:0] VECTOR = 64'h0000_0000_0000_00FF;
+  logic [63:0] fanout;
+  logic [2:0]  cls;
+  logic [19:0] pointer;
+  logic [6:0]  busy;
+  logic [6:0]  seen;
+  int          to_frame;
+  int          count;
+  bit          hit;
+
+  power_on(1'b1, 1'b1, VECTOR);
+
+  // Edges from the last cell of a lone frame, taken, to its descriptor at the frame port
+  cls = 3'd1;
+  fanout = set_with_bits(3, cls, '0, VECTOR, 4);
+  for (int c = 0; c < 7; c++) begin
+    void'(send(fanout, cls, 0));
+  end
+  wait_sent(20);
+  pointer = send(fanout, cls, 0);
+  to_frame = -1;
+  count = 0;
+  while (count < 200) begin
+    @(negedge clk);
+    if (last_accepted_cell == pointer) begin
+      if (frame_valid) begin
+        to_frame = count;
+        break;
+      end
+      count++;
+    end
+  end
+  if (to_frame < 0) begin
+    fail("reset_valids: no frame descriptor within 200 cycles of a lone frame's last cell");
+    return;
+  end
+  settle("reset_valids lone frame");
+
+  build_pool(24, 48);
+  background_percent = 70;
+  seen = '0;
+  for (int trial = 0; trial < 6; trial++) begin
+    background_traffic();
+    wait_cycles(300 + rand_below(2, 100));
+    if (trial == 3 || trial == 4) begin
+      frame_hold_low = 1'b1;
+      free_hold_low = 1'b1;
+      wait_cycles(150);
+    end
+    if (trial >= 4) begin
+      credit_percent = '{25, 50, 75, 100};
+    end
+    wait_cycles(rand_below(2, 8));
+    reset_after_edge($sformatf("reset_valids trial %0d", trial), busy);
+    $display("reset_valids trial %0d: valids before rst_n fell: free %b frame %b ucast %b", trial, busy[6:5], busy[4],
+             busy[3:0]);
+    seen |= busy;
+    frame_hold_low = 1'b0;
+    free_hold_low = 1'b0;
+    receivers_open();
+  end
+  stop_background();
+  settle("reset_valids traffic");
+
+  // The lone frame again, rst_n asserted in the cycle in which its descriptor
+  // first shows at the frame port
+  hit = 1'b0;
+  for (int trial = 0; trial < 2; trial++) begin
+    cls = 3'(trial + 2);
+    fanout = set_with_bits(3, cls, '0, VECTOR, 4);
+    for (int c = 0; c < 7; c++) begin
+      void'(send(fanout, cls, 0));
+    end
+    wait_sent(20);
+    pointer = send(fanout, cls, 0);
+    count = 0;
+    while (count < to_frame) begin
+      @(negedge clk);
+      if (last_accepted_cell == pointer) begin
+        count++;
+      end
+    end
+    if (frame_valid) begin
+      fail("reset_valids: lone frame's descriptor at the port ahead of the calibrated cycle");
+    end
+    @(posedge clk);
+    reset_after_edge($sformatf("reset_valids lone frame %0d", trial), busy);
+    $display("reset_valids lone frame %0d: frame_valid %b before rst_n fell", trial, busy[4]);
+    hit |= busy[4];
+  end
+  if (!hit) begin
+    fail("reset_valids: rst_n never fell as a frame descriptor first showed at the port");
+  end
+  if (seen != 7'h7F) begin
+    fail($sformatf("reset_valids: valids free %b frame %b ucast %b never high as rst_n fell", ~seen[6:5], ~seen[4],
+                   ~seen[3:0]));
+  end
+  background_traffic();
+  wait_cycles(400);
+  stop_background();
+  settle("reset_valids end");
+  compare_queues("reset_valids end", 8);
+  drain_all("reset_valids drain");
+endtask
diff --git a/tb/mfa_tb_tests.svh b/tb/mfa_tb_tests.svh
--- a/tb/mfa_tb_tests.svh
+++ b/tb/mfa_tb_tests.svh
@@ -1045,6 +1045,51 @@
   compare_queues("collisions drained", 8);
 endtask
 
+// Eight-cell frames from queues held in the packer's slots, past sequence 4 in
+// slot 0 first and then in slots 1 to 11. The sweep is off, so every queue
+// keeps its slot until the drain.
+task automatic test_slot_train();
+  logic [63:0] slot_set [8][12];
+  logic [10:0] key;
+
+  power_on(1'b1, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF);
+  for (int slice = 0; slice < 8; slice++) begin
+    for (int q = 0; q < 12; q++) begin
+      slot_set[slice][q] = set_in_slice(slice, 3'(q), 3);
+    end
+  end
+
+  // One queue per slice in slot 0
+  for (int c = 0; c < 52; c++) begin
+    for (int slice = 0; slice < 8; slice += 2) begin
+      send_pair(slot_set[slice][0], 3'd0, slot_set[slice + 1][0], 3'd0);
+    end
+  end
+  settle("slot train");
+  for (int slice = 0; slice < 8; slice++) begin
+    key = queue_key(slot_set[slice][0], 3'd0);
+    check_queue(key, "slot train");
+    if (queues[key].seq_number != 6 || queues[key].count != 4) begin
+      fail($sformatf("slot train: model of queue %03h at sequence %0d count %0d, not 6 and 4",
+                     key, queues[key].seq_number, queues[key].count));
+    end
+  end
+
+  // Slots 1 to 11, taken in order by their first cells
+  for (int c = 0; c < 52; c++) begin
+    for (int q = 0; q < 12; q++) begin
+      for (int slice = 0; slice < 8; slice += 2) begin
+        send_pair(slot_set[slice][q], 3'(q), slot_set[slice + 1][q], 3'(q));
+      end
+    end
+  end
+  settle("slot fill");
+  check_idle("slot fill");
+  compare_queues("slot fill", 8);
+  drain_all("slot drain");
+  compare_queues("slot drained", 8);
+endtask
+
 task automatic test_cases();
   int          expected_index;
   int          number;
diff --git a/tests/unit/merge_tb.sv b/tests/unit/merge_tb.sv
--- a/tests/unit/merge_tb.sv
+++ b/tests/unit/merge_tb.sv
@@ -22,6 +22,7 @@
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
+  logic sync_rst_n;
   logic scan_en = 1'b0;
 
   always #5 clk = ~clk;
@@ -62,6 +63,9 @@
   logic [23:0]   free1_data;
   logic          idle;
 
+  // Synchronizer output
+  assign sync_rst_n = rst_n;
+
   mfa_output_merge u_dut (.*);
 
   // Word contents
