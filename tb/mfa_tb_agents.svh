// Stimulus, APB master, resets and flush helpers of mfa_tb

function automatic int unsigned rand32(int stream);
  longint unsigned x;
  x = rng_state[stream];
  x ^= x << 13;
  x ^= x >> 7;
  x ^= x << 17;
  rng_state[stream] = x;
  return x[63:32];
endfunction

function automatic int rand_below(int stream, int limit);
  return int'(rand32(stream) % limit);
endfunction

function automatic logic [63:0] rand64(int stream);
  return {rand32(stream), rand32(stream)};
endfunction

function automatic bit chance(int stream, int percent);
  return rand_below(stream, 100) < percent;
endfunction

function automatic logic [63:0] random_bits(int stream, logic [63:0] allowed, int ones);
  logic [63:0] picked;
  int          d;
  picked = '0;
  if (allowed == '0) begin
    return '0;
  end
  for (int guard = 0; guard < 10000 && $countones(picked) < ones && picked != allowed; guard++) begin
    d = rand_below(stream, 64);
    if (allowed[d]) begin
      picked[d] = 1'b1;
    end
  end
  return picked;
endfunction

function automatic logic [95:0] make_desc(logic [63:0] fanout, logic [2:0] cls, logic [19:0] pointer);
  logic [8:0] length;
  length = 9'(rand32(0));
  return {length, cls, pointer, fanout};
endfunction

function automatic logic [19:0] take_cell();
  logic [19:0] pointer;
  pointer = next_cell;
  next_cell++;
  return pointer;
endfunction

function automatic logic [19:0] send(logic [63:0] fanout, logic [2:0] cls, int lane);
  bundle_t     bundle;
  logic [19:0] pointer;
  pointer = take_cell();
  bundle.valid0 = (lane == 0);
  bundle.valid1 = (lane != 0);
  bundle.data0 = make_desc(fanout, cls, pointer);
  bundle.data1 = bundle.data0;
  stim_q.push_back(bundle);
  return pointer;
endfunction

function automatic void send_pair(logic [63:0] fanout0, logic [2:0] cls0, logic [63:0] fanout1, logic [2:0] cls1);
  bundle_t bundle;
  bundle.valid0 = 1'b1;
  bundle.valid1 = 1'b1;
  bundle.data0 = make_desc(fanout0, cls0, take_cell());
  bundle.data1 = make_desc(fanout1, cls1, take_cell());
  stim_q.push_back(bundle);
endfunction

function automatic void send_gap(int cycles);
  bundle_t bundle;
  bundle.valid0 = 1'b0;
  bundle.valid1 = 1'b0;
  bundle.data0 = '0;
  bundle.data1 = '0;
  for (int i = 0; i < cycles; i++) begin
    stim_q.push_back(bundle);
  end
endfunction

function automatic void present_vector(logic [63:0] vector);
  scheduler_vector = vector;
  elig_q.push_back(vector);
endfunction

function automatic void receivers_open();
  frame_ready_percent = 100;
  frame_hold_low = 1'b0;
  free_ready_percent = 100;
  free_hold_low = 1'b0;
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 100;
  end
endfunction

function automatic void receivers_reset();
  for (int lane = 0; lane < 4; lane++) begin
    credit_owed[lane] = 0;
    credit_available[lane] = 8;
  end
endfunction

function automatic bit any_output_valid();
  return frame_valid || (ucast_valid != 4'b0) || (free_valid != 2'b0);
endfunction

task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit completed);
  int waited;
  rdata = '0;
  slverr = 1'b0;
  completed = 1'b0;
  while (apb_busy) begin
    @(negedge apb_pclk);
  end
  apb_busy = 1'b1;

  // A setup phase straight after the last transfer's end is allowed
  @(negedge apb_pclk);
  apb_abort = 1'b0;
  if (!apb_presetn) begin
    apb_busy = 1'b0;
    return;
  end
  apb_psel = 1'b1;
  apb_setup_cycle = cycle;
  if (write) begin
    apb_writes++;
  end
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = wdata;

  @(negedge apb_pclk);
  if (apb_abort) begin
    apb_busy = 1'b0;
    return;
  end
  apb_penable = 1'b1;
  waited = 1;
  while (apb_pready !== 1'b1) begin
    @(negedge apb_pclk);
    if (apb_abort) begin
      apb_busy = 1'b0;
      return;
    end
    waited++;
    if (waited > 3000) begin
      fail($sformatf("APB: no pready for %s of %03h", write ? "write" : "read", address));
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_busy = 1'b0;
      return;
    end
  end
  rdata = apb_prdata;
  slverr = apb_pslverr;
  @(posedge apb_pclk);
  if (apb_abort) begin
    apb_busy = 1'b0;
    return;
  end
  completed = 1'b1;
  apb_end_time = $realtime;
  apb_last_cycles = waited + 1;
  apb_busy = 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit          slverr;
  bit          completed;
  apb_access(1'b1, address, data, rdata, slverr, completed);
  if (!completed) begin
    fail($sformatf("APB: write of %03h did not complete", address));
  end else if (slverr) begin
    fail($sformatf("APB: write of %03h answered with pslverr", address));
  end
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
  bit slverr;
  bit completed;
  apb_access(1'b0, address, '0, data, slverr, completed);
  if (!completed) begin
    fail($sformatf("APB: read of %03h did not complete", address));
  end else if (slverr) begin
    fail($sformatf("APB: read of %03h answered with pslverr", address));
  end
endtask

task automatic wait_cycles(int count);
  repeat (count) @(posedge clk);
endtask

// Resets
function automatic void clk_reset_asserted(bit rearm_eligibility);
  reset_edges = 0;
  model_reset(1'b1);
  model_forget_eligibility();
  receivers_reset();
  measure_armed = 1'b0;
  measure_active = 1'b0;
  elig_q.delete();
  if (rearm_eligibility) begin
    elig_q.push_back(scheduler_vector);
  end else begin
    elig_pending = 1'b0;
    elig_valid = 1'b0;
  end
endfunction

task automatic assert_clk_reset(bit rearm_eligibility);
  #(clk_period_ns * real'(rand_below(2, 1000)) / 1000.0);
  rst_n = 1'b0;
  clk_reset_asserted(rearm_eligibility);
endtask

task automatic release_clk_reset();
  rst_n = 1'b1;
  release_cycle = cycle;
endtask

task automatic reset_clk(bit rearm_eligibility);
  assert_clk_reset(rearm_eligibility);
  #(clk_period_ns * CLK_RESET_CYCLES);
  release_clk_reset();
endtask

task automatic reset_apb();
  #(apb_period_ns * real'(rand_below(2, 1000)) / 1000.0);
  apb_presetn = 1'b0;
  #(apb_period_ns * APB_RESET_CYCLES);
  apb_presetn = 1'b1;
endtask

task automatic reset_both(bit rearm_eligibility);
  real low_time;
  low_time = clk_period_ns * CLK_RESET_CYCLES;
  if (apb_period_ns * APB_RESET_CYCLES > low_time) begin
    low_time = apb_period_ns * APB_RESET_CYCLES;
  end
  #(clk_period_ns * real'(rand_below(2, 1000)) / 1000.0);
  rst_n = 1'b0;
  apb_presetn = 1'b0;
  clk_reset_asserted(rearm_eligibility);
  #(low_time);
  rst_n = 1'b1;
  apb_presetn = 1'b1;
  release_cycle = cycle;
endtask

// Wait for the queue-state clear after a reset or BIST
task automatic wait_init(string where);
  logic [31:0] status;
  for (int poll = 0; poll < 200; poll++) begin
    apb_read(REG_STATUS, status);
    if (!status[3] && !status[1]) begin
      return;
    end
    wait_cycles(16);
  end
  fail($sformatf("%s: STATUS still shows init_busy or bist_busy", where));
endtask

// Every queued descriptor taken, then some cycles more
task automatic wait_sent(int cycles);
  while (stim_q.size() != 0 || lane_pending != 2'b00) begin
    @(posedge clk);
  end
  wait_cycles(cycles);
endtask

task automatic wait_vector_taken(string where);
  longint start;
  start = cycle;
  while (elig_pending || elig_q.size() != 0) begin
    @(posedge clk);
    if (cycle - start > 5000) begin
      fail($sformatf("%s: eligibility vector not taken", where));
      return;
    end
  end
  wait_cycles(6);
endtask

// Activity up to the end of the last settle's quiet window
longint apb_writes = 0;
longint settled_arrivals = -1;
longint settled_outputs = -1;
longint settled_writes = -1;
longint settled_vectors = -1;
longint settled_release = -1;

function automatic bit settled_already();
  return stim_q.size() == 0 && lane_pending == 2'b00 && elig_q.size() == 0 && !elig_pending
      && frames_open == 0 && empties_open == 0
      && settled_arrivals == arrivals_total && settled_outputs == frames_total + copies_total + frees_total
      && settled_writes == apb_writes && settled_vectors == vectors_taken && settled_release == release_cycle;
endfunction

// Every hand-off and free word owed by the model has left, and the ports are quiet
task automatic settle(string where, int limit = 40000);
  longint start;
  int     quiet;
  start = cycle;

  // Nothing sent, taken, written or reset since the last settle, whose quiet
  // window still holds, so it is not waited out again
  if (settled_already()) begin
    receivers_open();
    report_open(where);
    return;
  end

  while (stim_q.size() != 0 || lane_pending != 2'b00) begin
    @(negedge clk);
    if (cycle - start > limit) begin
      fail($sformatf("%s: %0d descriptors not taken after %0d cycles", where, stim_q.size() + $countones(lane_pending), limit));
      stim_q.delete();
      break;
    end
  end
  receivers_open();
  quiet = 0;
  while (1) begin
    @(negedge clk);
    if (any_output_valid()) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    if (quiet >= 64 && frames_open == 0 && empties_open == 0) begin
      settled_arrivals = arrivals_total;
      settled_outputs = frames_total + copies_total + frees_total;
      settled_writes = apb_writes;
      settled_vectors = vectors_taken;
      settled_release = release_cycle;
      break;
    end
    if (quiet >= 600 || cycle - start > limit) begin
      break;
    end
  end
  report_open(where);
endtask

// Queue state through the debug window
task automatic check_queue(int key, string where);
  logic [31:0] state;
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] expected;
  apb_write(REG_DBG_QUEUE, 32'(key));
  apb_read(REG_DBG_STATE, state);
  low = '0;
  high = '0;
  if (queues[key].count != 0) begin
    apb_read(REG_DBG_LO, low);
    apb_read(REG_DBG_HI, high);
  end
  expected = model_state_word(key);
  queues_compared++;
  if (state[29:26] != expected[29:26] || state[22:20] != expected[22:20]) begin
    fail($sformatf("%s: queue %03h count %0d sequence %0d, model count %0d sequence %0d",
                   where, key, state[22:20], state[29:26], expected[22:20], expected[29:26]));
  end else if (queues[key].count != 0) begin
    if (state[19:0] != expected[19:0] || state[25:23] != expected[25:23]) begin
      fail($sformatf("%s: queue %03h first %05h class %0d, model first %05h class %0d",
                     where, key, state[19:0], state[25:23], expected[19:0], expected[25:23]));
    end
    if ({high, low} != queues[key].fanout) begin
      fail($sformatf("%s: queue %03h residue %h, model %h", where, key, {high, low}, queues[key].fanout));
    end
  end
endtask

task automatic compare_queues(string where, int unused, int used_limit = 4096);
  int keys [$];
  int picked;
  for (int key = 0; key < 2048; key++) begin
    if (queues[key].used) begin
      keys.push_back(key);
    end
  end
  if (keys.size() > used_limit) begin
    keys.shuffle();
    keys = keys[0:used_limit-1];
  end
  picked = 0;
  for (int guard = 0; guard < 10000 && picked < unused; guard++) begin
    int key;
    key = rand_below(0, 2048);
    if (!queues[key].used) begin
      keys.push_back(key);
      picked++;
    end
  end
  foreach (keys[i]) begin
    check_queue(keys[i], where);
  end
  $display("%s: queue state of %0d queues compared with the model", where, keys.size());
endtask

task automatic check_idle(string where);
  logic [31:0] status;
  bit          expected;
  apb_read(REG_STATUS, status);
  expected = model_partial_frames() == 0 && frames_open == 0 && empties_open == 0;
  if (status[0] != expected) begin
    fail($sformatf("%s: STATUS.idle %0d with %0d partial frames in the model", where, status[0], model_partial_frames()));
  end
endtask

// Close every partial frame through CTRL.drain and wait for all of it to leave
task automatic drain_all(string where);
  apb_write(REG_SWEEP, 32'h0000_0001);
  void'(model_close_all());
  apb_write(REG_CTRL, 32'h1);
  settle(where);
  apb_write(REG_CTRL, 32'h0);
  apb_write(REG_SWEEP, 32'h0);
  check_idle(where);
endtask

// Shrink latency: present a vector and time the first copy to one destination
// Only copies of frames that closed well before the vector was taken count, so that
// an ordinary copy of a frame closed after the change is not timed.
task automatic measure_shrink(logic [63:0] vector, int destination, string where, bit required);
  longint start;
  measure_destination = destination;
  measure_latency = -1;
  measure_armed = 1'b1;
  present_vector(vector);
  start = cycle;
  while (measure_armed || measure_active) begin
    @(posedge clk);
    if (measure_active && cycle - measure_start > 200) begin
      measure_active = 1'b0;
      measure_late = 1'b1;
      if (required) begin
        fail($sformatf("%s: no shrink copy to destination %0d within 200 cycles, with %0d closed frames owing it",
                       where, destination, measure_frames.size()));
      end else begin
        $display("%s: no shrink copy to destination %0d; %0d closed frames with it had not left, none of them in a slice",
                 where, destination, measure_frames.size());
      end
      return;
    end
    if (cycle - start > 5000) begin
      fail($sformatf("%s: shrink vector not taken", where));
      measure_armed = 1'b0;
      return;
    end
  end
  @(negedge clk);
  shrink_latencies.push_back(measure_latency);
  if (measure_latency > 10) begin
    fail($sformatf("%s: first shrink copy to destination %0d came %0d cycles after the vector was taken",
                   where, destination, measure_latency));
  end
endtask

function automatic void print_figure(string name, longint hundredths);
  $display("FIGURE %s %0d.%02d", name, hundredths / 100, hundredths % 100);
endfunction

function automatic void print_shrink_figure();
  int worst;
  worst = 0;
  foreach (shrink_latencies[i]) begin
    if (shrink_latencies[i] > worst) begin
      worst = shrink_latencies[i];
    end
  end
  if (shrink_latencies.size() != 0) begin
    $display("shrink latencies over %0d measurements: worst %0d cycles", shrink_latencies.size(), worst);
    $display("FIGURE elig_to_copy_cycles %0d", worst);
  end else begin
    fail("no shrink copy was timed in this run");
  end
endfunction
