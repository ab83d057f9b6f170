// Runs of mfa_tb, chosen with +test=NAME

task automatic power_on(bit sweep_off, bit present, logic [63:0] vector);
  rst_n = 1'b0;
  apb_presetn = 1'b0;
  clk_reset_asserted(1'b0);
  #(clk_period_ns * CLK_RESET_CYCLES);
  rst_n = 1'b1;
  apb_presetn = 1'b1;
  release_cycle = cycle;
  wait_cycles(16);
  wait_init("power-on");
  if (sweep_off) begin
    apb_write(REG_SWEEP, 32'h0);
  end
  if (present) begin
    present_vector(vector);
    wait_vector_taken("power-on");
  end
endtask

function automatic logic [10:0] free_key_in_slice(int slice);
  logic [10:0] key;
  for (int guard = 0; guard < 100000; guard++) begin
    key = {8'(rand32(0)), 3'(slice)};
    if (!key_reserved[key] && key[10:8] != key[2:0]) begin
      key_reserved[key] = 1'b1;
      return key;
    end
  end
  fail("no free queue key left");
  return '0;
endfunction

// A fanout set with a queue of its own in the given slice
function automatic logic [63:0] set_in_slice(int slice, logic [2:0] cls, int ones);
  logic [10:0] key;
  logic [63:0] fanout;
  key = free_key_in_slice(slice);
  fanout = fanout_with_key(key, cls, random_bits(0, ~64'h7FF, ones));
  if (fanout == '0) begin
    fanout = fanout_with_key(key, cls, 64'h1 << 40);
  end
  return fanout;
endfunction

// A set with the given destinations and a queue of its own in the given slice
function automatic logic [63:0] set_with_bits(int slice, logic [2:0] cls, logic [63:0] required, logic [63:0] pool, int ones);
  logic [63:0] fanout;
  logic [10:0] key;
  for (int guard = 0; guard < 100000; guard++) begin
    fanout = required | random_bits(0, pool, ones);
    key = queue_key(fanout, cls);
    if (int'(key[2:0]) == slice && !key_reserved[key] && fanout != '0) begin
      key_reserved[key] = 1'b1;
      return fanout;
    end
  end
  fail($sformatf("no set with destinations %h in slice %0d (pool %h, %0d more)", required, slice, pool, ones));
  return required;
endfunction

function automatic void build_pool(int count, int ones);
  pool_fanout.delete();
  pool_class.delete();
  for (int i = 0; i < count; i++) begin
    logic [2:0] cls;
    cls = 3'(rand32(0));
    pool_class.push_back(cls);
    pool_fanout.push_back(set_in_slice(i % 8, cls, ones));
  end
endfunction

task automatic background_traffic();
  background_running = 1'b1;
  fork
    while (background_running) begin
      @(negedge clk);
      if (stim_q.size() < 2 && pool_fanout.size() != 0 && chance(0, background_percent)) begin
        int pick;
        pick = rand_below(0, pool_fanout.size());
        void'(send(pool_fanout[pick], pool_class[pick], rand_below(0, 2)));
      end
    end
  join_none
endtask

task automatic stop_background();
  background_running = 1'b0;
  @(negedge clk);
endtask

function automatic void build_sets(logic [63:0] copy_pool, int copy_bits, logic [63:0] multicast_pool,
                                   int multicast_bits, logic [63:0] always_bits);
  int filled [8];
  int total;
  for (int s = 0; s < 8; s++) begin
    filled[s] = 0;
    set_next[s] = 0;
    stagger_round[s] = 0;
    stagger_index[s] = 0;
  end
  total = 0;
  for (int guard = 0; guard < 200000 && total < 512; guard++) begin
    logic [63:0] fanout;
    logic [2:0]  cls;
    logic [10:0] key;
    fanout = random_bits(0, copy_pool, copy_bits) | random_bits(0, multicast_pool, multicast_bits) | always_bits;
    cls = 3'(rand32(0));
    key = queue_key(fanout, cls);
    if (filled[key[2:0]] < 64 && !key_reserved[key]) begin
      key_reserved[key] = 1'b1;
      set_fanout[key[2:0]][filled[key[2:0]]] = fanout;
      set_class[key[2:0]][filled[key[2:0]]] = cls;
      filled[key[2:0]]++;
      total++;
    end
  end
  if (total < 512) begin
    fail("workload: could not place 64 sets in every slice");
  end
endfunction

// Set j of a slice first gets (j mod 8) cells, so that in the round robin that follows
// eight of the 64 sets reach eight cells in every round instead of all at once.
function automatic int next_set(int s);
  int j;
  int round;
  while (stagger_round[s] < 7) begin
    j = stagger_index[s];
    round = stagger_round[s];
    if (stagger_index[s] == 63) begin
      stagger_index[s] = 0;
      stagger_round[s]++;
    end else begin
      stagger_index[s]++;
    end
    if (round < j % 8) begin
      return j;
    end
  end
  j = set_next[s] % 64;
  set_next[s]++;
  return j;
endfunction

// Two descriptors a cycle, lane 0 and lane 1 on neighbouring slices in turn
task automatic workload_traffic();
  workload_running = 1'b1;
  fork
    while (workload_running) begin
      @(negedge clk);
      while (stim_q.size() < 4) begin
        int s0;
        int s1;
        int i0;
        int i1;
        s0 = workload_slot % 8;
        s1 = (workload_slot + 1) % 8;
        workload_slot += 2;
        i0 = next_set(s0);
        i1 = next_set(s1);
        send_pair(set_fanout[s0][i0], set_class[s0][i0], set_fanout[s1][i1], set_class[s1][i1]);
      end
    end
  join_none
endtask

function automatic void live_record();
  if (live_recording) begin
    live_states.push_back(model_state_word(live_key));
    live_residues.push_back(queues[live_key].fanout);
  end
endfunction

task automatic check_live_queue(logic [10:0] key, string where);
  logic [31:0] state;
  logic [31:0] low;
  logic [31:0] high;
  bit          matched;
  live_key = key;
  live_states.delete();
  live_residues.delete();
  live_recording = 1'b1;
  live_record();
  wait_cycles(200);
  apb_write(REG_DBG_QUEUE, 32'(key));
  live_recording = 1'b0;
  apb_read(REG_DBG_STATE, state);
  apb_read(REG_DBG_LO, low);
  apb_read(REG_DBG_HI, high);
  matched = 1'b0;
  foreach (live_states[i]) begin
    if (state[29:26] == live_states[i][29:26] && state[22:20] == live_states[i][22:20]
        && (state[22:20] == 0 || (state[25:0] == live_states[i][25:0] && {high, low} == live_residues[i]))) begin
      matched = 1'b1;
    end
  end
  if (!matched) begin
    fail($sformatf("%s: live read of queue %03h gave state %08h residue %h, none of the %0d states the model passed through",
                   where, key, state, {high, low}, live_states.size()));
  end else begin
    $display("%s: live read of queue %03h matches one of %0d model states", where, key, live_states.size());
  end
endtask

// Sustained workload
task automatic test_workload();
  logic [63:0] vector;
  longint      start_arrivals;
  longint      start_copies;
  longint      arrival_hundredths;
  longint      copy_hundredths;
  int          window;

  vector = UPPER_HALF;
  power_on(1'b0, 1'b1, vector);
  window = 1000;

  // Phase A: 15 copies a frame, so the lanes have room and arrivals set the pace
  build_sets(64'h0000_0000_FFFF_FFFF, 15, 64'h7FFF_FFFF_0000_0000, 3, 64'h8000_0000_0000_0000);
  workload_slot = 0;
  workload_traffic();
  wait_cycles(1400);
  start_arrivals = arrivals_total;
  wait_cycles(window);
  arrival_hundredths = (arrivals_total - start_arrivals) * 100 / window;
  $display("workload: %0d arrivals in %0d cycles", arrivals_total - start_arrivals, window);
  if (arrivals_total - start_arrivals < 2 * window) begin
    fail($sformatf("workload: %0d arrivals in %0d cycles, below two a cycle", arrivals_total - start_arrivals, window));
  end
  check_live_queue(queue_key(set_fanout[5][17], set_class[5][17]), "workload");

  // Phase B: 20 copies a frame, more than four lanes can carry
  for (int s = 0; s < 8; s++) begin
    for (int i = 0; i < 64; i++) begin
      sweep_may_close[queue_key(set_fanout[s][i], set_class[s][i])] = 1'b1;
    end
  end
  build_sets(64'h0000_0000_FFFF_FFFF, 20, 64'h7FFF_FFFF_0000_0000, 2, 64'h8000_0000_0000_0000);
  wait_cycles(1600);
  start_copies = copies_total;
  wait_cycles(window);
  copy_hundredths = (copies_total - start_copies) * 100 / window;
  $display("workload: %0d copies in %0d cycles", copies_total - start_copies, window);
  if (copies_total - start_copies < 4 * window) begin
    fail($sformatf("workload: %0d copies in %0d cycles, below four a cycle", copies_total - start_copies, window));
  end

  // Shrink under full copy load: frames wait in the slices, then 63 leaves the vector
  for (int trial = 0; trial < 3; trial++) begin
    frame_hold_low = 1'b1;
    wait_cycles(150);
    measure_shrink(vector & ~(64'h1 << 63), 63, "workload", 1'b0);
    wait_cycles(16);
    frame_hold_low = 1'b0;
    present_vector(vector);
    wait_vector_taken("workload");
    wait_cycles(150);
  end

  apb_write(REG_SWEEP, 32'h0);
  workload_running = 1'b0;
  settle("workload");
  compare_queues("workload", 8, 64);
  compare_slice_residues(0, "workload slice 0");
  drain_all("workload drain");
  compare_queues("workload drained", 0, 32);
  workload_slice_zero();

  // Races at slice 0's frame port and in-progress entries, each around the
  // offset at which its two events meet. The BIST has emptied every queue,
  // so any key may be drawn again.
  for (int key = 0; key < 2048; key++) begin
    key_reserved[key] = 1'b0;
  end
  for (int step = -1; step <= 1; step++) begin
    port_race(0, 0, step - 4, $sformatf("workload descriptor last, offset %0d", step - 4));
    port_race(0, 1, step - 1, $sformatf("workload shrink copy last, offset %0d", step - 1));
    port_race(0, 2, step, $sformatf("workload shrink at the frame port, offset %0d", step));
  end
  slice_shed(0, 0, "workload shed");
  settle("workload port races");

  print_figure("arrivals_per_cycle", arrival_hundredths);
  print_figure("copies_per_cycle", copy_hundredths);
  print_shrink_figure();
endtask

// Partial frames of one slice, chosen so that every residue bit is read as 1 and as 0 where the sets allow
task automatic compare_slice_residues(int slice, string where);
  logic [63:0] seen_one;
  logic [63:0] seen_zero;
  int          compared;
  seen_one = '0;
  seen_zero = '0;
  compared = 0;
  for (int key = slice; key < 2048 && compared < 12; key += 8) begin
    if (queues[key].used && queues[key].count != 0
        && ((queues[key].fanout & ~seen_one) != '0 || (~queues[key].fanout & ~seen_zero) != '0)) begin
      check_queue(key, where);
      seen_one |= queues[key].fanout;
      seen_zero |= ~queues[key].fanout;
      compared++;
    end
  end
  $display("%s: %0d partial frames read, residue bits seen as 1 %h, as 0 %h", where, compared, seen_one, seen_zero);
endtask

// Slice 0 after the drain: idle after an arrival, free words held back and parked, then BIST
task automatic workload_slice_zero();
  logic [63:0] fanout;
  logic [63:0] park_fanout [10];
  logic [31:0] fail_bits;
  longint      start;

  // The sweep is stopped, so the arrival that closes the frame is the last
  // operation through the packer and idle must not wait for another.
  fanout = set_in_slice(0, 3'd2, 6);
  for (int c = 0; c < 8; c++) begin
    void'(send(fanout, 3'd2, c & 1));
  end
  settle("workload last arrival");
  check_idle("workload last arrival");

  // Empty cells queue behind a closing frame while both free lanes stall
  free_hold_low = 1'b1;
  for (int c = 0; c < 8; c++) begin
    void'(send(fanout, 3'd2, c & 1));
  end
  for (int e = 0; e < 24; e++) begin
    void'(send('0, 3'd0, e & 1));
  end
  wait_cycles(300);
  check_idle("workload empty cells held");
  free_hold_low = 1'b0;
  settle("workload empty cells");
  check_idle("workload empty cells");

  // Forty frames finish while the free lanes stall, so most free words are
  // parked in their records and fetched again after the stall.
  for (int q = 0; q < 10; q++) begin
    park_fanout[q] = set_in_slice(0, 3'(q), 5);
  end
  free_hold_low = 1'b1;
  for (int round = 0; round < 4; round++) begin
    for (int c = 0; c < 8; c++) begin
      for (int q = 0; q < 10; q++) begin
        void'(send(park_fanout[q], 3'(q), (c + q) & 1));
      end
    end
  end
  wait_sent(400);
  check_idle("workload free words parked");
  free_hold_low = 1'b0;
  settle("workload free words parked");
  check_idle("workload parked words fetched");

  // One-cell frames closed by the drain with the free lanes stalled. Each
  // round parks 64 records further round the ring, so eight rounds park
  // every record of slice 0 at least once.
  for (int round = 0; round < 8; round++) begin
    free_hold_low = 1'b1;
    for (int i = 0; i < 64; i++) begin
      void'(send(set_fanout[0][i], set_class[0][i], i & 1));
    end
    wait_sent(20);
    apb_write(REG_SWEEP, 32'h0000_0001);
    void'(model_close_all());
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(300);
    free_hold_low = 1'b0;
    settle($sformatf("workload park round %0d", round));
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_SWEEP, 32'h0);
  end
  check_idle("workload park rounds");

  // With the free lanes stalled for over 512 frames, every record of slice 0
  // ends up parked and the pointer laps the ring, stepping over parked records
  // until closes have to wait for the stall to end.
  free_hold_low = 1'b1;
  for (int round = 0; round < 53; round++) begin
    for (int c = 0; c < 8; c++) begin
      for (int q = 0; q < 10; q++) begin
        void'(send(park_fanout[q], 3'(q), (c + q) & 1));
      end
    end
  end
  start = cycle;
  while (cycle - last_accept_cycle < 300 && cycle - start < 6000) begin
    @(posedge clk);
  end
  check_idle("workload record ring full");

  // New frames keep taking records while the parked words trickle out. The
  // fetches are slower than the closes, so the pointer overtakes the parked
  // records still waiting and must step over every one of them.
  free_hold_low = 1'b0;
  free_ready_percent = 3;
  for (int round = 0; round < 20; round++) begin
    for (int c = 0; c < 8; c++) begin
      for (int q = 0; q < 10; q++) begin
        void'(send(park_fanout[q], 3'(q), (c + q) & 1));
      end
    end
  end
  wait_cycles(1500);
  free_ready_percent = 100;
  settle("workload record ring full");
  check_idle("workload record ring drained");

  run_bist("workload bist", 1'b0, fail_bits);
  if (fail_bits != 0) begin
    fail($sformatf("workload bist: fail bits %08h after traffic", fail_bits));
  end
endtask

// Shrink latency and eligibility races under light traffic
task automatic test_elig();
  logic [63:0] vector;
  logic [63:0] fanout;
  logic [2:0]  cls;
  int          destination;

  vector = '1;
  power_on(1'b1, 1'b1, vector);

  // One shrink per slice, eight waiting frames each
  for (int trial = 0; trial < 8; trial++) begin
    destination = 8 * trial + 3;
    frame_hold_low = 1'b1;
    for (int f = 0; f < 8; f++) begin
      cls = 3'(rand32(0));
      fanout = set_with_bits(trial, cls, 64'h1 << destination, '1, 4);
      for (int c = 0; c < 8; c++) begin
        void'(send(fanout, cls, c & 1));
      end
    end
    wait_cycles(100);
    measure_shrink(vector & ~(64'h1 << destination), destination, $sformatf("elig slice %0d", trial), 1'b1);
    wait_cycles(30);
    frame_hold_low = 1'b0;
    settle("elig shrink");
    present_vector(vector);
    wait_vector_taken("elig");
  end

  // Lost, regained and lost again while frames wait
  frame_hold_low = 1'b1;
  for (int f = 0; f < 6; f++) begin
    cls = 3'(f);
    fanout = set_with_bits(1, cls, (64'h1 << 9) | (64'h1 << 10), '1, 3);
    for (int c = 0; c < 8; c++) begin
      void'(send(fanout, cls, 0));
    end
  end
  wait_cycles(120);
  present_vector(vector & ~(64'h1 << 9));
  wait_cycles(3);
  present_vector(vector);
  wait_cycles(3);
  present_vector(vector & ~(64'h1 << 9) & ~(64'h1 << 10));
  wait_cycles(40);
  frame_hold_low = 1'b0;
  settle("elig regain");
  present_vector(vector);
  wait_vector_taken("elig");

  // A frame reaching eight cells while the vector changes, at every offset
  for (int offset = 0; offset < 16; offset++) begin
    logic [19:0] pointer;
    cls = 3'(offset);
    fanout = set_in_slice(offset % 8, cls, 5);
    destination = 0;
    for (int d = 63; d >= 0; d--) begin
      if (fanout[d]) begin
        destination = d;
      end
    end
    for (int c = 0; c < 7; c++) begin
      void'(send(fanout, cls, c & 1));
    end
    wait_cycles(40);
    pointer = send(fanout, cls, offset & 1);
    while (last_accepted_cell != pointer) begin
      @(posedge clk);
    end
    wait_cycles(offset);
    present_vector(scheduler_vector ^ (64'h1 << destination));
    wait_cycles(40);
  end
  settle("elig offsets");

  // Shrinks racing with frame descriptors taken by the top
  build_pool(16, 6);
  frame_ready_percent = 30;
  background_percent = 60;
  background_traffic();
  for (int step = 0; step < 250; step++) begin
    wait_cycles(1 + rand_below(0, 6));
    present_vector(vector ^ random_bits(0, '1, 3));
  end
  stop_background();
  settle("elig race");
  compare_queues("elig", 8);

  // Shrinks while every copy set is busy
  for (int slice = 0; slice < 8; slice++) begin
    shrink_behind_copies(slice, $sformatf("elig behind copies, slice %0d", slice));
  end
  shrink_behind_copy_sets("elig behind copy sets");
  drain_all("elig drain");
  print_shrink_figure();
endtask

task automatic run_bist(string where, bit restart_midway, output logic [31:0] fail_bits);
  logic [31:0] status;
  logic [31:0] cycles_value;
  longint      start;
  longint      read_start;
  longint      done_at;
  bit          done;
  fail_bits = '0;
  apb_write(REG_BIST_CTRL, 32'h1);
  start = cycle;

  // The clear after BIST starts every queue afresh
  model_reset(1'b0);
  wait_cycles(10);
  void'(send(set_in_slice(2, 3'd1, 4), 3'd1, 0));
  void'(send(set_in_slice(6, 3'd4, 4), 3'd4, 1));
  done = 1'b0;
  done_at = 0;
  for (int poll = 0; poll < 400 && !done; poll++) begin
    wait_cycles(100);
    if (restart_midway && poll == 16) begin
      apb_write(REG_BIST_CTRL, 32'h1);
    end
    read_start = cycle;
    apb_read(REG_STATUS, status);
    if ((status[1] || status[3]) && last_accept_cycle >= start && last_accept_cycle < read_start) begin
      fail($sformatf("%s: descriptor taken at cycle %0d while STATUS shows BIST or the clear running", where, last_accept_cycle));
    end
    if (status[2] && !status[1] && !status[3]) begin
      done = 1'b1;
      done_at = cycle;
    end
  end
  if (!done) begin
    fail($sformatf("%s: BIST did not finish", where));
    return;
  end
  apb_read(REG_BIST_FAIL, fail_bits);
  apb_read(REG_BIST_CYCLES, cycles_value);
  $display("%s: BIST_FAIL %08h, BIST_CYCLES %0d, done seen %0d cycles after start", where, fail_bits,
           cycles_value[15:0], done_at - start);
  bist_cycles_seen.push_back(int'(cycles_value[15:0]));
  if (cycles_value[15:0] == 0 || cycles_value[15:0] > 12000) begin
    fail($sformatf("%s: BIST took %0d cycles", where, cycles_value[15:0]));
  end
  if (cycles_value[15:0] < BIST_OPERATIONS) begin
    fail($sformatf("%s: BIST took %0d cycles, fewer than the %0d operations of March C- over two backgrounds",
                   where, cycles_value[15:0], BIST_OPERATIONS));
  end
  if (done_at - start > longint'(cycles_value[15:0]) + 256 + 400) begin
    fail($sformatf("%s: BIST done %0d cycles after the first start, run length %0d", where, done_at - start, cycles_value[15:0]));
  end
endtask

task automatic test_bist();
  logic [31:0] fail_bits;
  logic [31:0] status;
  int          worst;

  power_on(1'b1, 1'b1, UPPER_HALF);
  bist_start_held("bist start held");
  bist_start_race("bist start race");
  run_bist("bist", 1'b0, fail_bits);
  if (fail_bits != 0) begin
    fail($sformatf("bist: fail bits %08h on fault-free macros", fail_bits));
  end else begin
    $display("bist: all 32 macros pass");
  end

  // Traffic after BIST must find cleared queue state and free records
  build_pool(32, 8);
  background_percent = 70;
  background_traffic();
  wait_cycles(1200);
  stop_background();
  settle("bist traffic");
  compare_queues("bist traffic", 32);

  // Second run after a drain, with a start written while it runs
  drain_all("bist drain");
  run_bist("bist again", 1'b1, fail_bits);
  if (fail_bits != 0) begin
    fail($sformatf("bist again: fail bits %08h", fail_bits));
  end
  if (bist_cycles_seen.size() == 2 && bist_cycles_seen[0] != bist_cycles_seen[1]) begin
    fail($sformatf("bist again: run took %0d cycles, first run %0d", bist_cycles_seen[1], bist_cycles_seen[0]));
  end
  background_traffic();
  wait_cycles(800);
  stop_background();
  settle("bist traffic again");
  compare_queues("bist traffic again", 16);

  // A start written while BIST runs is dropped, even with no access after it
  drain_all("bist quiet drain");
  apb_write(REG_BIST_CTRL, 32'h1);
  model_reset(1'b0);
  wait_cycles(200);
  apb_write(REG_BIST_CTRL, 32'h1);
  wait_cycles(bist_cycles_seen[0] + 500);
  apb_read(REG_STATUS, status);
  if (status[2:1] != 2'b10 || status[3]) begin
    fail($sformatf("bist quiet: STATUS %02h well after the run, expected done with BIST and the clear over", status[4:0]));
  end
  debug_read_in_clear("bist clear read");

  worst = 0;
  foreach (bist_cycles_seen[i]) begin
    if (bist_cycles_seen[i] > worst) begin
      worst = bist_cycles_seen[i];
    end
  end
  $display("FIGURE bist_cycles %0d", worst);
endtask

task automatic test_bist_fault();
  logic [31:0] expected;
  logic [31:0] fail_bits;
  string       fault;

  if (!$value$plusargs("expect_fail=%h", expected)) begin
    fail("bist_fault: no +expect_fail=MASK given");
    return;
  end
  if (!$value$plusargs("sram_fault=%s", fault)) begin
    fail("bist_fault: no +sram_fault given");
    return;
  end
  power_on(1'b1, 1'b1, UPPER_HALF);
  run_bist("bist_fault", 1'b0, fail_bits);
  if (fail_bits != expected) begin
    fail($sformatf("bist_fault: fault %s gave fail bits %08h, expected exactly %08h", fault, fail_bits, expected));
  end else begin
    $display("bist_fault: fault %s seen as fail bits %08h", fault, fail_bits);
  end
  $display("FIGURE bist_cycles %0d", bist_cycles_seen.size() ? bist_cycles_seen[0] : 0);
endtask

// Resets
task automatic first_access_after_clk_reset(string where);
  logic [31:0] rdata;
  logic [31:0] value;
  bit          slverr;
  bit          completed;
  apb_access(1'b1, REG_SWEEP, 32'h0, rdata, slverr, completed);
  if (!completed) begin
    fail($sformatf("%s: first access after reset did not complete", where));
  end
  wait_cycles(16);
  wait_init(where);
  apb_read(REG_SWEEP, value);
  if (completed && !slverr && value[9:0] != 10'h0) begin
    fail($sformatf("%s: first write after reset ended without error but SWEEP reads %03h", where, value[9:0]));
  end
  if (completed && slverr && value[9:0] != SWEEP_RESET[9:0]) begin
    fail($sformatf("%s: first write after reset ended with pslverr but SWEEP reads %03h", where, value[9:0]));
  end
  apb_write(REG_SWEEP, 32'h0);
endtask

// The slave leaves apb_presetn through two flops, so an access set up in the
// release cycle starts two apb_pclk edges later than one in steady state.
task automatic first_access_after_apb_reset();
  logic [31:0] value;
  int          steady;
  steady = 1000;
  for (int trial = 0; trial < 4; trial++) begin
    apb_read(REG_ID, value);
    if (apb_last_cycles < steady) begin
      steady = apb_last_cycles;
    end
  end
  for (int trial = 0; trial < 4; trial++) begin
    @(negedge apb_pclk);
    #(apb_period_ns * real'(trial + 1) / 5.0);
    apb_presetn = 1'b0;
    @(negedge apb_pclk);
    #(apb_period_ns * APB_RESET_CYCLES - apb_period_ns / 4.0);
    apb_presetn = 1'b1;
    apb_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("apb_presetn release: first read returned %08h", value));
    end
    if (apb_last_cycles < steady + 2) begin
      fail($sformatf("apb_presetn release: first read took %0d apb_pclk cycles, at least %0d in steady state plus two expected",
                     apb_last_cycles, steady));
    end
  end
  $display("resets: steady read %0d apb_pclk cycles, first read after apb_presetn %0d", steady, apb_last_cycles);
endtask

// rst_n asserted with scan_mode high, which hands every reset of the clk
// domain to the pin at once, while both lanes stream cells to the two slices
// of column 1. The stream keeps the column's write requests set in every
// cycle, so the reset finds them set whenever it is asserted. After the
// release every word must match the model, which has forgotten every cell
// taken before the reset.
task automatic scan_mode_reset(logic [63:0] vector, string where);
  logic [63:0] stream [2];
  logic [2:0]  cls [2];

  stream[0] = pool_set(1, vector, 5, cls[0]);
  stream[1] = pool_set(5, vector, 5, cls[1]);
  for (int c = 0; c < 40; c++) begin
    send_pair(stream[c % 2], cls[c % 2], stream[(c + 1) % 2], cls[(c + 1) % 2]);
  end
  wait_cycles(20);
  #(clk_period_ns * real'(rand_below(2, 1000)) / 1000.0);
  scan_mode = 1'b1;
  rst_n = 1'b0;
  clk_reset_asserted(1'b1);
  #(clk_period_ns * CLK_RESET_CYCLES);
  release_clk_reset();
  wait_cycles(4);
  scan_mode = 1'b0;
  first_access_after_clk_reset(where);
  wait_vector_taken(where);
  settle(where);
endtask

task automatic test_resets();
  logic [63:0] vector;
  logic [31:0] value;
  longint      outputs_before;
  int          transfer_cycles;

  vector = 64'hF0F0_F0F0_0F0F_0F0F;
  power_on(1'b1, 1'b1, vector);
  build_pool(24, 10);
  background_percent = 60;
  background_traffic();
  wait_cycles(400);

  // rst_n alone with the lanes out of credit, and the vector withheld for a while after
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 0;
  end
  wait_cycles(300);
  reset_clk(1'b0);
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 100;
  end
  first_access_after_clk_reset("rst_n mid-traffic");
  outputs_before = frames_total + copies_total;
  wait_cycles(400);
  if (frames_total + copies_total != outputs_before) begin
    fail("rst_n mid-traffic: hand-offs left before the first vector after reset");
  end
  present_vector(vector);
  wait_vector_taken("rst_n mid-traffic");
  wait_cycles(500);

  // apb_presetn alone: the clk domain and its registers carry on
  apb_write(REG_SWEEP, 32'h100);
  reset_apb();
  apb_read(REG_SWEEP, value);
  if (value[9:0] != 10'h100) begin
    fail($sformatf("apb_presetn mid-traffic: SWEEP reads %03h after the APB reset, written 100", value[9:0]));
  end
  apb_write(REG_SWEEP, 32'h0);
  first_access_after_apb_reset();
  wait_cycles(500);

  // Both together
  reset_both(1'b1);
  first_access_after_clk_reset("both mid-traffic");
  wait_vector_taken("both mid-traffic");
  wait_cycles(500);
  stop_background();
  settle("resets traffic");
  compare_queues("resets traffic", 16);
  scan_mode_reset(vector, "rst_n in scan_mode");

  // Each reset in each cycle of a transfer
  apb_read(REG_ID, value);
  transfer_cycles = apb_last_cycles;
  $display("resets: an APB read takes %0d apb_pclk cycles", transfer_cycles);
  for (int kind = 0; kind < 3; kind++) begin
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      reset_in_transfer(kind, offset, 1'b1);
      if (kind == 0) begin
        reset_in_transfer(kind, offset, 1'b0);
      end
    end
  end

  present_vector(vector);
  wait_vector_taken("resets end");
  background_traffic();
  wait_cycles(800);
  stop_background();
  settle("resets end");
  compare_queues("resets end", 16);
  drain_all("resets drain");
endtask

// kind 0 rst_n, 1 apb_presetn, 2 both; offset in apb_pclk cycles after the setup phase starts
task automatic reset_in_transfer(int kind, int offset, bit write);
  logic [31:0] rdata;
  logic [31:0] value;
  logic [31:0] previous;
  logic [31:0] written;
  bit          slverr;
  bit          completed;
  real         asserted_at;
  string       where;

  where = $sformatf("%s reset %0d cycles into a %s", kind == 0 ? "rst_n" : (kind == 1 ? "apb_presetn" : "both"),
                    offset, write ? "write" : "read");
  apb_read(REG_SWEEP, previous);
  written = {22'd0, 2'(offset), 8'd0} ^ 32'h100;
  asserted_at = 0.0;
  fork
    apb_access(write, write ? REG_SWEEP : REG_ID, written, rdata, slverr, completed);
    begin
      @(negedge apb_pclk);
      repeat (offset) @(posedge apb_pclk);
      #(apb_period_ns * real'(rand_below(2, 900)) / 1000.0);
      asserted_at = $realtime;
      case (kind)
        0: begin
          rst_n = 1'b0;
          clk_reset_asserted(1'b1);
          #(clk_period_ns * CLK_RESET_CYCLES);
          release_clk_reset();
        end
        1: begin
          apb_presetn = 1'b0;
          #(apb_period_ns * APB_RESET_CYCLES);
          apb_presetn = 1'b1;
        end
        default: begin
          rst_n = 1'b0;
          apb_presetn = 1'b0;
          clk_reset_asserted(1'b1);
          #(clk_period_ns * CLK_RESET_CYCLES);
          rst_n = 1'b1;
          apb_presetn = 1'b1;
          release_cycle = cycle;
        end
      endcase
    end
  join

  // The transfer's own outcome
  if (kind == 0) begin
    if (!completed) begin
      fail($sformatf("%s: transfer did not end", where));
    end else if (apb_end_time >= asserted_at + 4.0 * apb_period_ns && !slverr) begin
      fail($sformatf("%s: transfer ended %0.1f ns after rst_n fell without pslverr", where, apb_end_time - asserted_at));
    end else if (!slverr && !write && rdata != ID_VALUE) begin
      fail($sformatf("%s: read ended without error and returned %08h", where, rdata));
    end
  end

  // First access after the reset
  if (kind == 1) begin
    apb_read(REG_SWEEP, value);
    if (write && value != previous && value != written) begin
      fail($sformatf("%s: SWEEP reads %03h, neither the old %03h nor the written %03h", where, value, previous, written));
    end
    if (!write && value != previous) begin
      fail($sformatf("%s: SWEEP changed to %03h across an APB reset", where, value));
    end
    apb_write(REG_SWEEP, 32'h0);
  end else begin
    first_access_after_clk_reset(where);
  end
  wait_vector_taken(where);
endtask

// Collisions, empty fanouts and a destination toggled between frames
task automatic test_collisions();
  logic [63:0] vector;
  logic [63:0] base [12];
  logic [63:0] alias_set [12];
  logic [2:0]  base_class [12];
  logic [63:0] shared [8];
  logic [19:0] first_cells [8];
  logic [19:0] empty_cells_sent [8];
  logic [63:0] toggled;
  logic [63:0] held_set [8];
  logic [63:0] slot_set [8][12];
  logic [63:0] slot_alias [8][12];
  logic [63:0] held_alias [8];

  vector = 64'hAAAA_5555_AAAA_5555 | 64'h2;
  power_on(1'b1, 1'b1, vector);

  // Fanout collisions in one queue, some on both lanes in one cycle
  for (int q = 0; q < 12; q++) begin
    base_class[q] = 3'(rand32(0));
    base[q] = set_in_slice(q % 8, base_class[q], 7);
    alias_set[q] = base[q] ^ null_fanout(q);
  end
  for (int step = 0; step < 240; step++) begin
    int q;
    q = rand_below(0, 12);
    case (rand_below(0, 6))
      0: send_pair(base[q], base_class[q], alias_set[q], base_class[q]);
      1: send_pair(base[q], base_class[q], base[q], base_class[q]);
      2, 3: void'(send(alias_set[q], base_class[q], rand_below(0, 2)));
      default: void'(send(base[q], base_class[q], rand_below(0, 2)));
    endcase
  end

  // Debug reads of partial frames held in the packer's flops, at sequence 0 and 15
  for (int slice = 0; slice < 8; slice++) begin
    held_set[slice] = set_in_slice(slice, 3'd7, 9);
    held_alias[slice] = held_set[slice] ^ null_fanout(slice + 20);
    void'(send(held_set[slice], 3'd7, slice & 1));
  end
  settle("held frames");
  for (int slice = 0; slice < 8; slice++) begin
    check_queue(queue_key(held_set[slice], 3'd7), "held frames");
  end
  for (int step = 0; step < 15; step++) begin
    for (int slice = 0; slice < 8; slice++) begin
      void'(send(step % 2 ? held_set[slice] : held_alias[slice], 3'd7, slice & 1));
    end
  end
  for (int step = 0; step < 6; step++) begin
    for (int slice = 0; slice < 8; slice++) begin
      void'(send(held_alias[slice], 3'd7, slice & 1));
    end
  end
  settle("held frames");
  for (int slice = 0; slice < 8; slice++) begin
    check_queue(queue_key(held_set[slice], 3'd7), "held frames");
    if (queues[queue_key(held_set[slice], 3'd7)].count != 7 || queues[queue_key(held_set[slice], 3'd7)].seq_number != 15) begin
      fail("held frames: model not at seven cells and sequence 15");
    end
  end

  // Twelve queues in every slice, as many as its open slots, each through 17 frames of
  // one cell, so that every slot holds frames at every sequence value. The frames'
  // sequence fields check these queues; a few are read back and the rest are left
  // out of the final comparison to keep the run short.
  for (int slice = 0; slice < 8; slice++) begin
    for (int q = 0; q < 12; q++) begin
      slot_set[slice][q] = set_in_slice(slice, 3'(q), 1);
      slot_alias[slice][q] = slot_set[slice][q] ^ null_fanout(q + 3);
    end
  end
  for (int step = 0; step < 18; step++) begin
    for (int q = 0; q < 12; q++) begin
      for (int slice = 0; slice < 8; slice += 2) begin
        send_pair(step % 2 ? slot_alias[slice][q] : slot_set[slice][q], 3'(q),
                  step % 2 ? slot_alias[slice + 1][q] : slot_set[slice + 1][q], 3'(q));
      end
    end
  end
  settle("open slots");
  for (int slice = 0; slice < 8; slice++) begin
    for (int q = 0; q < 12; q++) begin
      if (q == slice || q == 11 - slice) begin
        check_queue(queue_key(slot_set[slice][q], 3'(q)), "open slots");
      end
      queues[queue_key(slot_set[slice][q], 3'(q))].used = 1'b0;
    end
  end

  // Class collisions: the same key from another class
  for (int q = 0; q < 6; q++) begin
    logic [2:0]  c1;
    logic [2:0]  c2;
    logic [63:0] fanout;
    logic [63:0] other;
    c1 = 3'(q);
    c2 = 3'(q + 3);
    fanout = set_in_slice(q, c1, 6);
    other = fanout ^ {53'd0, c1 ^ c2, 5'd0, c1 ^ c2};
    for (int step = 0; step < 12; step++) begin
      if (rand_below(0, 3) == 0) begin
        void'(send(other, c2, step & 1));
      end else begin
        void'(send(fanout, c1, step & 1));
      end
    end
  end
  settle("collisions");

  // Empty fanout between two cells of its queue, for every class
  for (int c = 0; c < 8; c++) begin
    logic [10:0] key;
    key = {3'(c), 5'd0, 3'(c)};
    shared[c] = fanout_with_key(key, 3'(c), random_bits(0, ~64'h7FF, 6));
    first_cells[c] = send(shared[c], 3'(c), 0);
    empty_cells_sent[c] = send(64'h0, 3'(c), 1);
    void'(send(shared[c], 3'(c), 0));
  end
  settle("empty fanout");
  for (int c = 0; c < 8; c++) begin
    if (!frames.exists(int'(first_cells[c])) || frames[int'(first_cells[c])].count != 1) begin
      fail($sformatf("empty fanout class %0d: no one-cell frame at %05h", c, first_cells[c]));
    end
    if (empty_cells.exists(int'(empty_cells_sent[c]))) begin
      fail($sformatf("empty fanout class %0d: cell %05h not freed", c, empty_cells_sent[c]));
    end
  end

  // Empty fanout on both lanes, on idle queues and in one cycle with a cell of its queue
  for (int c = 0; c < 8; c++) begin
    send_pair(shared[c], 3'(c), 64'h0, 3'(c));
    send_pair(64'h0, 3'(c), 64'h0, 3'((c + 1) % 8));
  end
  settle("empty pairs");

  // Destination 5 toggled between frames of the queue {1, 5}, and one frame at eligibility zero
  toggled = (64'h1 << 1) | (64'h1 << 5);
  for (int f = 0; f < 10; f++) begin
    if (f == 6) begin
      present_vector(64'h0);
    end else begin
      present_vector(f[0] ? (vector | (64'h1 << 5)) : (vector & ~(64'h1 << 5)));
    end
    wait_vector_taken("toggle");
    for (int c = 0; c < 8; c++) begin
      void'(send(toggled, 3'd0, c & 1));
    end
    wait_sent(20 + rand_below(0, 30));
  end
  settle("toggle");
  present_vector(vector);
  wait_vector_taken("collisions");
  compare_queues("collisions", 16);
  drain_all("collisions drain");
  compare_queues("collisions drained", 8);
endtask

task automatic test_cases();
  int          expected_index;
  int          number;
  int          case_frames_model;
  int          case_frames_expected;
  int          close_mark;
  int          pc;
  logic [127:0] word;

  for (int i = 0; i < 4096; i++) begin
    case_stimulus[i] = '0;
    case_expected[i] = '0;
  end
  for (int i = 0; i < 256; i++) begin
    hash_table[i] = '0;
  end
  $readmemh("tests/cases/cases_stimulus.hex", case_stimulus);
  $readmemh("tests/cases/cases_expected.hex", case_expected);
  $readmemh("tests/cases/hash_table.hex", hash_table);
  if (case_stimulus[0][127:120] != 8'h04 || hash_table[0][255:248] != 8'h13) begin
    fail("cases: case files missing or unreadable");
    return;
  end

  // Queue keys against the Python model
  for (int i = 0; i < 256 && hash_table[i][255:248] == 8'h13; i++) begin
    if (queue_key(hash_table[i][63:0], hash_table[i][214:212]) != hash_table[i][234:224]) begin
      fail($sformatf("cases: key of fanout %h class %0d is %03h here, %03h in the Python model", hash_table[i][63:0],
                     hash_table[i][214:212], queue_key(hash_table[i][63:0], hash_table[i][214:212]), hash_table[i][234:224]));
    end
  end

  power_on(1'b1, 1'b0, '0);
  next_cell = 20'h40000;
  expected_index = 0;
  number = 0;
  close_mark = 0;
  pc = 0;
  while (pc < 4096) begin
    word = case_stimulus[pc];
    pc++;
    case (word[127:120])
      8'h01: begin
        bundle_t bundle;
        bundle.valid0 = 1'b0;
        bundle.valid1 = 1'b0;
        bundle.data0 = '0;
        bundle.data1 = '0;
        if (word[116]) begin
          bundle.valid1 = 1'b1;
          bundle.data1 = {9'd0, word[114:112], word[111:92], word[63:0]};
        end else begin
          bundle.valid0 = 1'b1;
          bundle.data0 = {9'd0, word[114:112], word[111:92], word[63:0]};
        end
        if (word[115]) begin
          word = case_stimulus[pc];
          pc++;
          bundle.valid1 = 1'b1;
          bundle.data1 = {9'd0, word[114:112], word[111:92], word[63:0]};
        end
        stim_q.push_back(bundle);
      end
      8'h02: begin
        settle($sformatf("case %0d", number));
        present_vector(word[63:0]);
        wait_vector_taken($sformatf("case %0d", number));
      end
      8'h03: settle($sformatf("case %0d", number));
      8'h04: begin
        number = int'(word[71:64]);
        close_mark = closed_order.size();
      end
      8'h05: begin
        settle($sformatf("case %0d", number));
        case_frames_expected = 0;
        while (case_expected[expected_index][255:248] != 8'h1F) begin
          check_expected(case_expected[expected_index], number);
          if (case_expected[expected_index][255:248] == 8'h10) begin
            case_frames_expected++;
          end
          expected_index++;
        end
        expected_index++;
        case_frames_model = closed_order.size() - close_mark;
        if (case_frames_model != case_frames_expected) begin
          fail($sformatf("case %0d: %0d frames closed in this model, %0d in the Python model", number,
                         case_frames_model, case_frames_expected));
        end
        $display("case %0d: %0d frames checked", number, case_frames_expected);
      end
      8'h06: begin
        settle($sformatf("case %0d", number));
        drain_all($sformatf("case %0d drain", number));
      end
      8'h0F: pc = 4096;
      default: begin
        fail($sformatf("cases: unknown stimulus word %h at %0d", word, pc - 1));
        pc = 4096;
      end
    endcase
  end
  if (number != 9) begin
    fail($sformatf("cases: stimulus ended after case %0d", number));
  end
endtask

task automatic check_expected(logic [255:0] entry, int number);
  logic [10:0] key;
  logic [19:0] first;
  frame_t      frame;
  case (entry[255:248])
    8'h10: begin
      key = entry[234:224];
      first = entry[211:192];
      if (!frames.exists(int'(first))) begin
        fail($sformatf("case %0d: expected frame %05h of queue %03h not closed here", number, first, key));
        return;
      end
      frame = frames[int'(first)];
      if (frame.key != key || 4'(frame.seq_number) != entry[223:220] || frame.count != int'(entry[219:216])
          || frame.cls != entry[214:212] || frame.fanout != entry[191:128] || frame.close_multicast != entry[127:64]) begin
        fail($sformatf("case %0d: frame %05h here key %03h seq %0d count %0d class %0d fanout %h multicast %h, Python %h",
                       number, first, frame.key, 4'(frame.seq_number), frame.count, frame.cls, frame.fanout,
                       frame.close_multicast, entry));
      end
      if (frame.multicast_seen != entry[127:64] || frame.copies_seen != entry[63:0] || !frame.freed) begin
        fail($sformatf("case %0d: frame %05h left with multicast %h and copies %h (freed %0d), expected %h and %h",
                       number, first, frame.multicast_seen, frame.copies_seen, frame.freed, entry[127:64], entry[63:0]));
      end
    end
    8'h11: begin
      first = entry[211:192];
      if (entry[219:216] == 4'd1 && !frames.exists(int'(first))) begin
        if (empty_cells.exists(int'(first))) begin
          fail($sformatf("case %0d: empty cell %05h not freed", number, first));
        end
      end else if (!frames.exists(int'(first)) || !frames[int'(first)].freed) begin
        fail($sformatf("case %0d: frame %05h not freed", number, first));
      end
    end
    8'h12: begin
      key = entry[234:224];
      if (model_state_word(key) != entry[223:192] || (queues[key].count != 0 && queues[key].fanout != entry[63:0])) begin
        fail($sformatf("case %0d: queue %03h state %08h here, %08h in the Python model", number, key,
                       model_state_word(key), entry[223:192]));
      end
      check_queue(key, $sformatf("case %0d", number));
    end
    default: fail($sformatf("case %0d: unknown expected word %h", number, entry));
  endcase
endtask

// All records, open slots and credits in use, backpressure everywhere
task automatic test_stress();
  logic [63:0] vector;
  logic [63:0] base [40];
  logic [63:0] alias_set [40];
  logic [2:0]  cls [40];
  logic [63:0] partial [16];
  logic [63:0] other;
  longint      copies_before;
  longint      stalled_since;
  longint      last_arrivals;
  int          held;
  logic [63:0] frame_a;
  logic [63:0] frame_b;
  logic [19:0] first_a;
  logic [19:0] first_b;

  vector = 64'h0000_FFFF_0000_FFFF;
  power_on(1'b1, 1'b1, vector);

  // Partial frames in more queues of slice 2 than it has open slots
  for (int q = 0; q < 16; q++) begin
    partial[q] = set_in_slice(2, 3'(q), 5);
  end
  for (int round = 0; round < 3; round++) begin
    for (int q = 0; q < 16; q++) begin
      void'(send(partial[q], 3'(q), q & 1));
    end
  end

  // One-cell frames into slice 2 with the free lanes stopped, until the records run out
  for (int q = 0; q < 40; q++) begin
    cls[q] = 3'(rand32(0));
    base[q] = set_in_slice(2, cls[q], 3);
    alias_set[q] = base[q] ^ null_fanout(q);
  end
  other = set_in_slice(5, 3'd3, 4);
  free_hold_low = 1'b1;
  for (int step = 0; step < 500; step++) begin
    int q0;
    int q1;
    q0 = (2 * step) % 40;
    q1 = q0 + 1;
    if (step % 7 == 3) begin
      send_pair((step / 20) % 2 ? alias_set[q0] : base[q0], cls[q0], other, 3'd3);
    end else begin
      send_pair((step / 20) % 2 ? alias_set[q0] : base[q0], cls[q0],
                (step / 20) % 2 ? alias_set[q1] : base[q1], cls[q1]);
    end
  end
  stalled_since = cycle;
  last_arrivals = arrivals_total;
  while (cycle - stalled_since < 300 && stim_q.size() != 0) begin
    @(posedge clk);
    if (arrivals_total != last_arrivals) begin
      last_arrivals = arrivals_total;
      stalled_since = cycle;
    end
  end
  held = 0;
  foreach (frames[first]) begin
    if (!frames[first].freed && frames[first].key[2:0] == 3'd2) begin
      held++;
    end
  end
  $display("stress: slice 2 stopped taking arrivals with %0d frames unreleased, %0d descriptors waiting", held, stim_q.size());
  if (stim_q.size() == 0) begin
    fail("stress: slice 2 took every descriptor with the free lanes stopped");
  end
  if (held < 512) begin
    fail($sformatf("stress: slice 2 stalled with only %0d frames unreleased, not all 512 records", held));
  end
  free_hold_low = 1'b0;
  settle("stress records");

  // Lanes out of credit for a long time
  build_pool(24, 12);
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 0;
  end
  background_percent = 80;
  copies_before = copies_total;
  background_traffic();
  wait_cycles(500);
  if (copies_total - copies_before != 32) begin
    fail($sformatf("stress: %0d copies sent with no credit returned, expected all 32 credits spent",
                   copies_total - copies_before));
  end
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 20 + 20 * lane;
  end

  // Backpressure on every output
  frame_ready_percent = 35;
  free_ready_percent = 40;
  for (int step = 0; step < 6; step++) begin
    wait_cycles(250);
    present_vector(vector ^ random_bits(0, '1, 2));
  end
  stop_background();
  settle("stress backpressure");

  // Free word fence, one slice at a time so that A's descriptor is surely in the top:
  // A's descriptor waits at the frame port while A's copy and B's copies leave, and
  // neither free word may leave, B's because A's descriptor was taken before it.
  present_vector(vector);
  wait_vector_taken("fence");
  for (int slice = 0; slice < 8; slice++) begin
    frame_a = set_with_bits(slice, 3'd2, (64'h1 << 5) | (64'h1 << 20), vector, 3);
    frame_b = set_with_bits(slice, 3'd6, 64'h1 << 23, ~vector, 3);
    frame_hold_low = 1'b1;
    first_a = send(frame_a, 3'd2, 0);
    for (int c = 1; c < 8; c++) begin
      void'(send(frame_a, 3'd2, 0));
    end
    wait_sent(20);
    first_b = send(frame_b, 3'd6, 1);
    for (int c = 1; c < 8; c++) begin
      void'(send(frame_b, 3'd6, 1));
    end
    wait_sent(150);
    if (frames.exists(int'(first_a)) && frames.exists(int'(first_b))) begin
      if (frames[int'(first_a)].copies_seen != (frame_a & ~vector) || frames[int'(first_a)].descriptor_seen
          || frames[int'(first_b)].copies_seen != frame_b) begin
        fail($sformatf("fence slice %0d: A's copy and B's copies did not leave while A's descriptor waited", slice));
      end
      if (frames[int'(first_b)].freed) begin
        fail($sformatf("fence slice %0d: B's free word left while A's descriptor, taken before it, still waited", slice));
      end
    end else begin
      fail($sformatf("fence slice %0d: frame A or B did not close", slice));
    end
    check_idle($sformatf("fence slice %0d", slice));
    frame_hold_low = 1'b0;
    settle($sformatf("fence slice %0d", slice));
  end
  compare_queues("stress", 16);
  drain_all("stress drain");

  // One slice at a time. The empty cell between the two streams moves the slice's
  // free fence to its other epoch.
  present_vector(64'h0000_0000_0000_FFFF);
  wait_vector_taken("stream");
  for (int slice = 0; slice < 8; slice++) begin
    slice_stream(slice, 64'h0000_0000_0000_FFFF, $sformatf("stream slice %0d", slice));
    void'(send(64'h0, 3'(slice), 0));
    slice_stream(slice, 64'h0000_0000_0000_FFFF, $sformatf("stream slice %0d again", slice));
  end
  settle("stream");
  for (int slice = 0; slice < 8; slice++) begin
    slice_shed(slice, 0, $sformatf("shed slice %0d", slice));
    slice_shed(slice, 1, $sformatf("shed slice %0d again", slice));
  end
  for (int slice = 0; slice < 8; slice++) begin
    port_race(slice, 1, -1, $sformatf("shrink copy last, slice %0d", slice));
  end
  settle("last hand-off");
  drain_all("shed drain");
endtask

// Idle sweep and drain
task automatic test_sweep();
  logic [63:0] vector;
  logic [63:0] idle_set [20];
  logic [2:0]  idle_class [20];
  logic [63:0] live_set [8];
  logic [2:0]  live_class [8];
  logic [31:0] value;
  longint      frames_before;
  longint      start;

  vector = 64'h00FF_00FF_00FF_00FF;
  power_on(1'b1, 1'b1, vector);
  for (int q = 0; q < 20; q++) begin
    idle_class[q] = 3'(q);
    idle_set[q] = set_in_slice(q % 8, idle_class[q], 6);
  end
  for (int q = 0; q < 8; q++) begin
    live_class[q] = 3'(q + 1);
    live_set[q] = set_in_slice(q, live_class[q], 6);
  end

  // Interval 0 stops the sweep, and idle_limit 0 stops idle closing
  for (int q = 0; q < 20; q++) begin
    for (int c = 0; c <= q % 7; c++) begin
      void'(send(idle_set[q], idle_class[q], c & 1));
    end
  end
  apb_write(REG_SWEEP, 32'h100);
  frames_before = frames_total + copies_total;
  wait_cycles(1200);
  apb_write(REG_SWEEP, 32'h001);
  wait_cycles(1200);
  if (frames_total + copies_total != frames_before) begin
    fail("sweep: frames closed with the sweep stopped or idle closing off");
  end
  compare_queues("sweep stopped", 8);
  check_idle("sweep stopped");

  // Idle closing at interval 1 and idle_limit 2: the idle queues close, the live ones only at eight cells
  for (int q = 0; q < 20; q++) begin
    sweep_may_close[queue_key(idle_set[q], idle_class[q])] = 1'b1;
  end
  apb_write(REG_SWEEP, 32'h201);
  start = cycle;
  // A live queue gets a cell every 200 cycles, less than one sweep round, so it goes
  // idle for one visit at times but never for two.
  for (int step = 0; step < 16; step++) begin
    for (int q = 0; q < 8; q++) begin
      void'(send(live_set[q], live_class[q], q & 1));
    end
    send_gap(192);
  end
  while (stim_q.size() != 0) begin
    @(posedge clk);
  end
  for (int q = 0; q < 20; q++) begin
    if (queues[queue_key(idle_set[q], idle_class[q])].count != 0) begin
      fail($sformatf("sweep: idle queue %03h not closed after %0d cycles", queue_key(idle_set[q], idle_class[q]),
                     cycle - start));
    end
  end
  for (int q = 0; q < 8; q++) begin
    sweep_may_close[queue_key(live_set[q], live_class[q])] = 1'b1;
  end
  start = cycle;
  while (model_partial_frames() != 0 && cycle - start < 900) begin
    @(posedge clk);
  end
  settle("sweep idle");
  if (model_partial_frames() != 0) begin
    fail($sformatf("sweep: %0d partial frames left after the sweep", model_partial_frames()));
  end
  check_idle("sweep idle");
  compare_queues("sweep idle", 8);

  // Drain at interval 16 with idle closing off
  for (int key = 0; key < 2048; key++) begin
    sweep_may_close[key] = 1'b0;
  end
  apb_write(REG_SWEEP, 32'h010);
  for (int q = 0; q < 20; q++) begin
    for (int c = 0; c <= (q + 3) % 7; c++) begin
      void'(send(idle_set[q], idle_class[q], c & 1));
    end
  end
  settle("sweep before drain");
  check_idle("sweep before drain");
  void'(model_close_all());
  start = cycle;
  apb_write(REG_CTRL, 32'h1);
  settle("sweep drain");
  $display("sweep: drain done within %0d cycles of the CTRL write", cycle - start);
  if (cycle - start > 1400) begin
    fail($sformatf("sweep: drain took %0d cycles", cycle - start));
  end
  apb_read(REG_CTRL, value);
  $display("sweep: CTRL reads %08h after the drain", value);
  apb_write(REG_CTRL, 32'h0);
  check_idle("sweep drain");
  compare_queues("sweep drain", 8);
endtask

// Random traffic, eligibility and backpressure
task automatic test_random();
  logic [63:0] vector;
  int          focus;
  int          count;
  vector = rand64(0);
  power_on(1'b1, 1'b1, vector);
  build_pool(24 + rand_below(0, 40), 2 + rand_below(0, 20));

  // Half as many sets again in one slice, so that its slots and queues fill
  focus = rand_below(0, 8);
  count = pool_fanout.size() / 2;
  for (int i = 0; i < count; i++) begin
    logic [2:0] cls;
    cls = 3'(rand32(0));
    pool_class.push_back(cls);
    pool_fanout.push_back(set_in_slice(focus, cls, 2 + rand_below(0, 30)));
  end
  for (int i = 0; i < 8; i++) begin
    int pick;
    pick = rand_below(0, pool_fanout.size());
    pool_fanout.push_back(pool_fanout[pick] ^ null_fanout(i));
    pool_class.push_back(pool_class[pick]);
    pool_fanout.push_back(64'h0);
    pool_class.push_back(3'(rand32(0)));
  end
  for (int phase = 0; phase < 3; phase++) begin
    background_percent = 30 + rand_below(0, 70);
    frame_ready_percent = 40 + rand_below(0, 61);
    free_ready_percent = 40 + rand_below(0, 61);
    for (int lane = 0; lane < 4; lane++) begin
      credit_percent[lane] = 20 + rand_below(0, 81);
    end
    background_traffic();
    for (int step = 0; step < 6; step++) begin
      wait_cycles(80 + rand_below(0, 160));
      if (chance(0, 50)) begin
        vector ^= random_bits(0, '1, 1 + rand_below(0, 4));
        present_vector(vector);
      end
    end
    stop_background();
    if (phase == 1) begin
      settle("random mid");
      compare_queues("random mid", 8);
    end
  end
  settle("random");
  compare_queues("random", 16);
  drain_all("random drain");
  compare_queues("random drained", 0, 32);
endtask

// Register map and reset values
task automatic test_regs();
  logic [31:0] value;
  logic [31:0] rdata;
  bit          slverr;
  bit          completed;
  logic [11:0] unlisted [5];
  logic [11:0] zeroed [7];
  logic [11:0] read_only [7];

  power_on(1'b0, 1'b0, '0);
  apb_read(REG_STATUS, value);
  if (value[4:0] != 5'b00001) begin
    fail($sformatf("regs: STATUS %02h after reset, expected idle only", value[4:0]));
  end
  apb_read(REG_ID, value);
  if (value != ID_VALUE) begin
    fail($sformatf("regs: ID %08h", value));
  end
  apb_read(REG_CTRL, value);
  if (value[0] != 1'b0) begin
    fail("regs: CTRL not 0 after reset");
  end
  apb_read(REG_SWEEP, value);
  if (value[9:0] != SWEEP_RESET[9:0]) begin
    fail($sformatf("regs: SWEEP %03h after reset", value[9:0]));
  end
  zeroed = '{REG_BIST_FAIL, REG_BIST_CYCLES, REG_DBG_QUEUE, REG_DBG_STATE, REG_DBG_LO, REG_DBG_HI, REG_BIST_CTRL};
  foreach (zeroed[i]) begin
    apb_read(zeroed[i], value);
    if (value != 0) begin
      fail($sformatf("regs: register %03h reads %08h after reset", zeroed[i], value));
    end
  end

  // Read-write fields
  apb_write(REG_SWEEP, 32'hFFFF_F2A5);
  apb_read(REG_SWEEP, value);
  if (value[9:0] != 10'h2A5) begin
    fail($sformatf("regs: SWEEP reads %03h after writing 2A5", value[9:0]));
  end
  apb_write(REG_SWEEP, 32'h0);
  apb_write(REG_DBG_QUEUE, 32'h0000_07FF);
  apb_read(REG_DBG_QUEUE, value);
  if (value[10:0] != 11'h7FF) begin
    fail($sformatf("regs: DBG_QUEUE reads %03h", value[10:0]));
  end
  apb_read(REG_DBG_STATE, value);
  if (value != 0) begin
    fail($sformatf("regs: DBG_STATE of an unused queue reads %08h", value));
  end
  apb_read(12'h00B, value);
  if (value[9:0] != 10'h0) begin
    fail("regs: address bits 1:0 not ignored");
  end
  apb_read(12'h003, value);
  if (value != ID_VALUE) begin
    fail("regs: ID not read at 003");
  end

  // Read-only registers ignore writes without an error
  read_only = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_BIST_CYCLES, REG_DBG_STATE, REG_DBG_LO, REG_DBG_HI};
  foreach (read_only[i]) begin
    apb_access(1'b1, read_only[i], 32'h5A5A_A5A5, rdata, slverr, completed);
    if (!completed || slverr) begin
      fail($sformatf("regs: write to read-only %03h ended with error %0d", read_only[i], slverr));
    end
  end
  apb_read(REG_ID, value);
  if (value != ID_VALUE) begin
    fail("regs: ID changed by a write");
  end
  apb_read(REG_BIST_FAIL, value);
  if (value != 0) begin
    fail("regs: BIST_FAIL changed by a write");
  end
  apb_read(REG_DBG_STATE, value);
  if (value != 0) begin
    fail("regs: DBG_STATE changed by a write");
  end

  // Addresses not listed
  unlisted = '{12'h01C, 12'h030, 12'h100, 12'h800, 12'hFFC};
  foreach (unlisted[i]) begin
    apb_access(1'b0, unlisted[i], '0, rdata, slverr, completed);
    if (!completed || !slverr || rdata != 0) begin
      fail($sformatf("regs: read of unlisted %03h: error %0d data %08h", unlisted[i], slverr, rdata));
    end
    apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, rdata, slverr, completed);
    if (!completed || !slverr) begin
      fail($sformatf("regs: write of unlisted %03h: error %0d", unlisted[i], slverr));
    end
  end
  apb_read(REG_SWEEP, value);
  if (value[9:0] != 10'h0) begin
    fail("regs: a write to an unlisted address changed SWEEP");
  end

  // Credits of one slice run out before the first vector
  credit_edge(3, 6, 64'h1234_5678_9ABC_DEF0, "regs credits");

  // elig_seen follows the first vector
  present_vector(64'h1234_5678_9ABC_DEF0);
  wait_vector_taken("regs");
  apb_read(REG_STATUS, value);
  if (!value[4]) begin
    fail("regs: STATUS.elig_seen low after a vector");
  end

  // Accesses during rst_n end with an error and change nothing
  apb_write(REG_SWEEP, 32'h155);
  fork
    reset_clk(1'b0);
    begin
      #(apb_period_ns * 2.5);
      apb_access(1'b1, REG_SWEEP, 32'h0AA, rdata, slverr, completed);
      if (completed && !slverr) begin
        fail("regs: write during rst_n answered without pslverr");
      end
    end
  join
  wait_cycles(16);
  wait_init("regs reset");
  apb_read(REG_SWEEP, value);
  if (value[9:0] != SWEEP_RESET[9:0]) begin
    fail($sformatf("regs: SWEEP %03h after rst_n", value[9:0]));
  end
  apb_read(REG_STATUS, value);
  if (value[4]) begin
    fail("regs: STATUS.elig_seen survived rst_n");
  end
  credit_edge(6, 1, 64'h1234_5678_9ABC_DEF0, "regs credits after reset");
  present_vector(64'h1234_5678_9ABC_DEF0);
  wait_vector_taken("regs after reset");
  apb_read(REG_STATUS, value);
  if (!value[4]) begin
    fail("regs: STATUS.elig_seen low after the vector following rst_n");
  end

  // A short run of traffic with the default sweep
  build_pool(16, 6);
  apb_write(REG_SWEEP, 32'h0);
  background_percent = 50;
  background_traffic();
  wait_cycles(1000);
  stop_background();
  settle("regs traffic");
  compare_queues("regs traffic", 8);
  drain_all("regs drain");
  for (int slice = 0; slice < 8; slice++) begin
    idle_probe(slice, 7, $sformatf("regs idle slice %0d", slice));
  end
endtask

// One slice alone: a long copy stream, then a frame with a descriptor only. The
// slice sends one ordinary copy a cycle. The second frame's free word waits only
// for the hand-offs taken before it, so the copies still streaming behind it
// must not hold it back.
task automatic slice_stream(int slice, logic [63:0] vector, string where);
  logic [63:0] stream_set;
  logic [63:0] short_set;
  logic [2:0]  stream_class;
  logic [2:0]  short_class;
  logic [19:0] stream_first;
  logic [19:0] short_first;
  longint      start;
  longint      spread;
  longint      held;
  int          copies;

  stream_class = 3'(rand32(0));
  short_class = 3'(rand32(0));
  stream_set = set_with_bits(slice, stream_class, '0, ~vector, 36 + rand_below(0, 8));
  short_set = set_with_bits(slice, short_class, '0, vector, 3);
  stream_first = send(stream_set, stream_class, 0);
  for (int c = 1; c < 8; c++) begin
    void'(send(stream_set, stream_class, c & 1));
  end
  short_first = send(short_set, short_class, 0);
  for (int c = 1; c < 8; c++) begin
    void'(send(short_set, short_class, c & 1));
  end
  start = cycle;
  while (!frame_freed(stream_first) || !frame_freed(short_first)) begin
    @(posedge clk);
    if (cycle - start > 2000) begin
      fail($sformatf("%s: frames %05h and %05h not freed after %0d cycles", where, stream_first, short_first, cycle - start));
      return;
    end
  end
  copies = $countones(stream_set);
  spread = frames[int'(stream_first)].last_handoff_at - frames[int'(stream_first)].first_copy_at + 1;
  held = frames[int'(short_first)].freed_at - frames[int'(short_first)].last_handoff_at;
  if (spread > copies + 2) begin
    fail($sformatf("%s: %0d copies of one frame took %0d cycles, with every lane open", where, copies, spread));
  end
  if (held > 16 || frames[int'(short_first)].freed_at > frames[int'(stream_first)].last_handoff_at) begin
    fail($sformatf("%s: free word of frame %05h left %0d cycles after its descriptor, behind the later copy stream",
                   where, short_first, held));
  end
endtask

// In-progress entries of one slice run out while a waiting descriptor sheds
// destinations. Four descriptors fill the top's frame merge, the fifth waits in
// the slice's port register and the sixth sheds in a frame slot, so that the two
// frames closing meanwhile are counted in their records. The large one sheds in
// turn while its copies stream and descriptors and one-cell frames pass. Extra
// frames beforehand move the large frame to the other record bank.
task automatic slice_shed(int slice, int extra, string where);
  localparam logic [63:0] VECTOR = 64'h0000_00FF_FFFF_FFFF;
  localparam logic [63:0] QUICK = 64'h0000_00FE_0000_07FF;
  localparam logic [63:0] SHED = 64'h0000_0001_FFFF_F800;
  logic [63:0] fanout [12];
  logic [2:0]  cls [12];
  logic [19:0] pointer;
  logic [19:0] large_first;
  logic [63:0] late_shed;
  longint      start;
  present_vector(VECTOR);
  wait_vector_taken(where);
  for (int f = 0; f < extra; f++) begin
    cls[0] = 3'(rand32(0));
    fanout[0] = set_with_bits(slice, cls[0], '0, QUICK, 4);
    void'(send(fanout[0], cls[0], 0));
    void'(send(fanout[0] ^ null_fanout(f), cls[0], 1));
  end
  wait_sent(10);
  frame_hold_low = 1'b1;
  for (int f = 0; f < 12; f++) begin
    cls[f] = 3'(rand32(0));
    case (f)
      5: fanout[f] = set_with_bits(slice, cls[f], '0, SHED, 16);
      6, 7, 8: fanout[f] = set_with_bits(slice, cls[f], '0, ~VECTOR, 16 + rand_below(0, 5));
      11: begin
        late_shed = random_bits(0, SHED & ~fanout[5], 4);
        fanout[f] = set_with_bits(slice, cls[f], late_shed | (64'h3 << 36), ~VECTOR, 16 + rand_below(0, 5));
      end
      default: fanout[f] = set_with_bits(slice, cls[f], '0, QUICK, 4);
    endcase
  end

  // One-cell frames, each closed by a cell of another set in its queue
  for (int f = 0; f < 9; f++) begin
    void'(send(fanout[f], cls[f], 0));
    pointer = send(fanout[f] ^ null_fanout(f), cls[f], 1);
  end
  while (last_accepted_cell != pointer) begin
    @(posedge clk);
  end
  present_vector(VECTOR & ~fanout[5]);
  void'(send(fanout[9], cls[9], 0));
  void'(send(fanout[9] ^ null_fanout(9), cls[9], 1));
  large_first = send(fanout[11], cls[11], 0);
  void'(send(fanout[11] ^ null_fanout(11), cls[11], 1));

  // While the large frame's copies stream
  start = cycle;
  while (cycle - start < 400 && !frame_copied(large_first)) begin
    @(posedge clk);
  end
  present_vector(VECTOR & ~fanout[5] & ~late_shed);
  wait_cycles(6);
  frame_hold_low = 1'b0;
  for (int c = 0; c < 12; c++) begin
    void'(send(c % 2 ? fanout[10] ^ null_fanout(25 + c % 7) : fanout[10], cls[10], c & 1));
  end
  wait_cycles(40);
  settle(where);
endtask

// A set drawn from the pool, of any class, with a queue of its own in the slice
function automatic logic [63:0] pool_set(int slice, logic [63:0] pool, int ones, output logic [2:0] cls);
  logic [63:0] fanout;
  logic [10:0] key;
  for (int guard = 0; guard < 100000; guard++) begin
    cls = 3'(rand32(0));
    fanout = random_bits(0, pool, ones);
    key = queue_key(fanout, cls);
    if (int'(key[2:0]) == slice && !key_reserved[key] && fanout != '0) begin
      key_reserved[key] = 1'b1;
      return fanout;
    end
  end
  fail($sformatf("no set of %0d destinations from %h in slice %0d", ones, pool, slice));
  return pool;
endfunction

// Races at the slice's frame port and in-progress entries. Five one-cell
// frames fill the top's frame merge and the slice's frame port, so later
// descriptors wait in frame slots. Two of them wait in slots and a frame of
// copies alone streams, so that every in-progress entry is in use. Then, by
// mode:
//   0  the frame port opens, and the fifth frame's descriptor is its last
//      hand-off; the last frame closes offset cycles later
//   1  a frame that loses its whole multicast set closes, writing the fifth
//      one back to its record and taking entry 0, and the shrink reaches the
//      slice just after that close, so that its last hand-off is a shrink
//      copy; the last frame closes offset cycles after the shrink
//   2  the first waiting descriptor also names a destination that a shrink
//      removes offset cycles after the frame port opens
// In modes 0 and 1 the last frame's close and the take meet when offset is
// right, in mode 2 the shrink and the descriptor's move into the port.
task automatic port_race(int slice, int mode, int offset, string where);
  localparam logic [63:0] KEEP = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] LOST = 64'h0000_00FF_0000_0000;
  localparam logic [63:0] COPY = 64'hFFFF_FF00_0000_0000;
  logic [63:0] fanout [6];
  logic [2:0]  cls [6];
  logic [19:0] pointer;
  logic [19:0] dropped;
  longint      start;

  for (int f = 0; f < 5; f++) begin
    if (f == 1 && mode == 2) begin
      cls[f] = 3'(rand32(0));
      fanout[f] = set_with_bits(slice, cls[f], random_bits(0, LOST, 1), KEEP, 4);
    end else begin
      fanout[f] = pool_set(slice, f == 3 ? COPY : KEEP, f == 3 ? 20 : 4, cls[f]);
    end
  end
  if (mode == 1) begin
    fanout[5] = pool_set(slice, LOST, 1, cls[5]);
  end
  present_vector(KEEP | LOST);
  wait_vector_taken(where);
  frame_hold_low = 1'b1;
  dropped = '0;
  if (mode == 1) begin
    dropped = send(fanout[5], cls[5], 1);
    for (int c = 1; c < 7; c++) begin
      void'(send(fanout[5], cls[5], 1));
    end
  end
  void'(send(fanout[4], cls[4], 0));

  // Blockers, a chain of one-cell frames in one queue
  for (int c = 0; c < 6; c++) begin
    void'(send(c % 2 ? fanout[0] ^ null_fanout(slice) : fanout[0], cls[0], 0));
    send_gap(6);
  end
  wait_sent(10);

  // Two waiting descriptors and the copy stream
  for (int f = 1; f < 4; f++) begin
    void'(send(fanout[f], cls[f], 0));
    pointer = send(fanout[f] ^ null_fanout(f + 8), cls[f], 1);
  end
  if (mode == 1) begin
    send_gap(3);
    pointer = send(fanout[5], cls[5], 1);
  end
  while (last_accepted_cell != pointer) begin
    @(posedge clk);
  end
  for (int c = 0; c < 24; c++) begin
    if (c == 8) begin
      if (mode == 1) begin
        present_vector(KEEP);
      end else begin
        frame_hold_low = 1'b0;
      end
    end
    if (c == 8 + offset) begin
      if (mode == 2) begin
        present_vector(KEEP);
      end else begin
        void'(send(fanout[4] ^ null_fanout(4), cls[4], 0));
      end
    end
    @(posedge clk);
  end

  frame_hold_low = 1'b0;
  start = cycle;
  while (frames_open != 0 && cycle - start < 400) begin
    @(posedge clk);
  end
  if (mode == 1 && !frame_freed(dropped)) begin
    fail($sformatf("%s: frame %05h, whose descriptor the shrink dropped, was never freed", where, dropped));
  end
endtask

// A shrink while every copy set of one slice is busy. Five one-cell frames
// fill the top's frame merge and the slice's frame port, four frames of copies
// alone take the four copy sets, and a frame with a multicast set closes
// behind them. It needs no copy set, so its descriptor waits in a frame slot
// and loses its destination to the shrink like any other.
task automatic shrink_behind_copies(int slice, string where);
  localparam logic [63:0] KEEP = 64'h0000_0000_00FF_FFFF;
  localparam logic [63:0] COPY = 64'hFFFF_FFFF_FF00_0000;
  logic [63:0] blocker;
  logic [2:0]  blocker_class;
  logic [63:0] stream [4];
  logic [2:0]  stream_class [4];
  logic [63:0] waiting;
  logic [2:0]  waiting_class;
  logic [19:0] pointer;
  int          destination;

  destination = 22 + rand_below(0, 2);
  blocker = pool_set(slice, KEEP & ~(64'h1 << destination), 4, blocker_class);
  for (int k = 0; k < 4; k++) begin
    stream[k] = pool_set(slice, COPY, 38, stream_class[k]);
  end
  waiting_class = 3'(rand32(0));
  waiting = set_with_bits(slice, waiting_class, 64'h1 << destination, KEEP & ~(64'h1 << destination), 3);
  present_vector(KEEP);
  wait_vector_taken(where);
  frame_hold_low = 1'b1;
  for (int c = 0; c < 6; c++) begin
    void'(send(c % 2 ? blocker ^ null_fanout(slice) : blocker, blocker_class, 0));
    send_gap(6);
  end
  wait_sent(10);
  for (int k = 0; k < 4; k++) begin
    void'(send(stream[k], stream_class[k], 0));
    void'(send(stream[k] ^ null_fanout(k), stream_class[k], 1));
  end
  void'(send(waiting, waiting_class, 0));
  pointer = send(waiting ^ null_fanout(4), waiting_class, 1);
  while (last_accepted_cell != pointer) begin
    @(posedge clk);
  end
  wait_cycles(24);
  measure_shrink(KEEP & ~(64'h1 << destination), destination, where, 1'b1);
  frame_hold_low = 1'b0;
  settle(where);
endtask

// STATUS.idle read while one empty cell crosses a slice, with the free lanes held
// so that its free word is still in the block when the read ends. The register
// file takes the read at least a full apb_pclk cycle and two synchronizer edges
// after the setup phase, so a cell taken up to eight cycles after the setup
// phase is inside the block when STATUS is sampled.
task automatic idle_probe(int slice, int trials, string where);
  logic [31:0] status;
  logic [19:0] pointer;
  longint      setup;
  longint      start;
  for (int trial = 0; trial < trials; trial++) begin
    free_hold_low = 1'b1;
    setup = apb_setup_cycle;
    fork
      apb_read(REG_STATUS, status);
      begin
        while (apb_setup_cycle == setup) begin
          @(posedge clk);
        end
        wait_cycles(trial % 7);
        pointer = send('0, 3'(slice), trial & 1);
      end
    join
    if (last_accept_cycle <= apb_setup_cycle + 8 && empty_cells.exists(int'(pointer)) && status[0]) begin
      fail($sformatf("%s: STATUS.idle read 1 while the free word of empty cell %05h was still in the block", where, pointer));
    end
    free_hold_low = 1'b0;
    start = cycle;
    while (empty_cells.exists(int'(pointer)) && cycle - start < 200) begin
      @(posedge clk);
    end
  end
endtask

// Descriptor credits of one slice run out. Before the first vector no frame
// closes, so two closes fill the slice's close queue and it stops taking
// cells. Lane 0 then feeds that slice in every cycle and lane 1 in every other
// one, so the last credits go to cycles with one cell and with two for it.
task automatic credit_edge(int slice, int other, logic [63:0] vector, string where);
  logic [63:0] stalled;
  logic [63:0] filler;
  apb_write(REG_SWEEP, 32'h0);
  stalled = set_in_slice(slice, 3'd1, 4);
  filler = set_in_slice(other, 3'd2, 4);
  void'(send(stalled, 3'd1, 0));
  void'(send(stalled ^ null_fanout(slice), 3'd1, 0));
  for (int c = 0; c < 3; c++) begin
    void'(send(stalled, 3'd1, 0));
  end
  wait_sent(40);
  for (int step = 0; step < 12; step++) begin
    if (step % 2 == 0) begin
      send_pair(stalled, 3'd1, filler, 3'd2);
    end else begin
      send_pair(stalled, 3'd1, stalled, 3'd1);
    end
  end
  wait_cycles(40);
  present_vector(vector);
  wait_vector_taken(where);
  settle(where);
endtask

// Record 342 of slice 0 held for a whole lap of the allocation pointer. From
// reset the pointer takes records in order, so a chain of one-cell frames
// takes records 0 to 340 and three frames of copies alone take 341 to 343.
// Their copies wait for credits, so the three keep their records while the
// chain's frames take and return the rest of the ring, 344 to 383 of 342's
// group first, and the pointer comes round again. Three held frames rather
// than one keep 342 held if a change ever moves the count by one. The chain's
// frames have no copies, so they need no copy set and leave at the frame port.
task automatic test_records();
  localparam logic [63:0] VECTOR = 64'hFFFF_0000_0000_0000;
  localparam logic [63:0] SWAP = (64'h1 << 49) | (64'h1 << 59);
  logic [63:0] chain;
  logic [2:0]  chain_class;
  logic [63:0] held [3];
  logic [2:0]  held_class [3];
  logic [19:0] held_first [3];
  longint      stalled_since;
  longint      last_arrivals;
  int          sent;

  power_on(1'b1, 1'b1, VECTOR);
  chain_class = 3'd5;
  chain = set_with_bits(0, chain_class, '0, VECTOR & ~SWAP, 5);
  if (queue_key(chain ^ SWAP, chain_class) != queue_key(chain, chain_class)) begin
    fail("records: the swapped chain set is in another queue");
    return;
  end
  for (int f = 0; f < 3; f++) begin
    held_class[f] = 3'(f);
    held[f] = set_with_bits(0, held_class[f], '0, ~VECTOR, 40);
  end

  // Records 0 to 340, the chain's last frame left open
  sent = 0;
  for (int c = 0; c < 342; c++) begin
    void'(send(sent % 2 ? chain ^ SWAP : chain, chain_class, 0));
    sent++;
  end
  wait_sent(10);

  // Records 341 to 343, held by copies without credits
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 0;
  end
  for (int f = 0; f < 3; f++) begin
    held_first[f] = send(held[f], held_class[f], 0);
    for (int c = 1; c < 8; c++) begin
      void'(send(held[f], held_class[f], c & 1));
    end
  end

  // One lap more
  for (int c = 0; c < 540; c++) begin
    void'(send(sent % 2 ? chain ^ SWAP : chain, chain_class, 0));
    sent++;
  end
  stalled_since = cycle;
  last_arrivals = arrivals_total;
  while (cycle - stalled_since < 300 && stim_q.size() != 0) begin
    @(posedge clk);
    if (arrivals_total != last_arrivals) begin
      last_arrivals = arrivals_total;
      stalled_since = cycle;
    end
  end
  $display("records: %0d chain cells waiting when the credits came back", stim_q.size());
  for (int f = 0; f < 3; f++) begin
    if (frame_freed(held_first[f])) begin
      fail($sformatf("records: frame %05h freed before the credits came back, so its record was not held for the lap",
                     held_first[f]));
    end
  end
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 100;
  end
  settle("records");
  drain_all("records drain");
endtask
