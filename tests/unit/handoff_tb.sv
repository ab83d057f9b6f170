// mfa_handoff against a frame model: random closes, empty cells, eligibility
// changes and port backpressure, a directed shrink, a stopped free port, a
// sustained-rate phase and a BIST pass. Every hand-off and free word is
// checked as it is taken.
module handoff_tb;

  localparam logic [2:0] SLICE = 3'd5;
  localparam int EMPTY_BASE = 'h80000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  // Design under test
  logic          init = 1'b0;
  logic          elig_valid = 1'b0;
  logic [63:0]   elig_vector = '1;
  logic          close_valid = 1'b0;
  logic          close_ready;
  logic [63:0]   close_fanout = '0;
  logic [19:0]   close_first = '0;
  logic [3:0]    close_count = '0;
  logic [2:0]    close_class = '0;
  logic [7:0]    close_queue = '0;
  logic [3:0]    close_sequence = '0;
  logic          empty_valid = 1'b0;
  logic          empty_ready;
  logic [19:0]   empty_cell = '0;
  logic          copy0_valid;
  logic          copy0_ready = 1'b0;
  logic [47:0]   copy0_data;
  logic          copy1_valid;
  logic          copy1_ready = 1'b0;
  logic [47:0]   copy1_data;
  logic          frm_valid;
  logic          frm_ready = 1'b0;
  logic [127:0]  frm_data;
  logic          free_valid;
  logic          free_ready = 1'b0;
  logic [23:0]   free_data;
  logic          bist_active = 1'b0;
  logic          bist_valid = 1'b0;
  logic          bist_write = 1'b0;
  logic [7:0]    bist_addr = '0;
  logic [1:0]    bist_pattern = '0;
  logic          bist_clear = 1'b0;
  logic [1:0]    bist_fail;
  logic          idle;

  mfa_handoff u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .slice_id(SLICE),
    .init(init),
    .elig_valid(elig_valid),
    .elig_vector(elig_vector),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_fanout(close_fanout),
    .close_first(close_first),
    .close_count(close_count),
    .close_class(close_class),
    .close_queue(close_queue),
    .close_sequence(close_sequence),
    .empty_valid(empty_valid),
    .empty_ready(empty_ready),
    .empty_cell(empty_cell),
    .copy0_valid(copy0_valid),
    .copy0_ready(copy0_ready),
    .copy0_data(copy0_data),
    .copy1_valid(copy1_valid),
    .copy1_ready(copy1_ready),
    .copy1_data(copy1_data),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_data(free_data),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .idle(idle)
  );

  // Knobs, in percent per cycle
  int  close_rate = 0;
  int  fanout_mode = 0;
  int  elig_rate = 0;
  int  elig_mode = 0;
  int  empty_rate = 0;
  int  copy0_rate = 100;
  int  copy1_rate = 100;
  int  frm_rate = 100;
  int  free_rate = 100;
  bit  traffic = 1'b0;

  // Frame model, by first cell
  logic [63:0] fanout_of [int];
  logic [63:0] multicast_of [int];
  logic [63:0] delivered_of [int];
  logic [63:0] lost_of [int];
  logic [3:0]  count_of [int];
  logic [2:0]  class_of [int];
  logic [7:0]  queue_of [int];
  logic [3:0]  sequence_of [int];
  int          order_of [int];
  bit          freed_of [int];
  bit          taken_of [int];
  bit          waiting [int];
  bit          empty_pending [int];
  int          last_frame_order [int];
  logic [3:0]  next_sequence [256];

  int next_first = 1;
  int next_empty = 0;
  int live_frames = 0;
  int live_empties = 0;

  // Counters
  int closes = 0;
  int copies0 = 0;
  int copies1 = 0;
  int frames_taken = 0;
  int frees = 0;
  int empties = 0;
  int shrink_frames = 0;
  int updates = 0;
  int evictions = 0;
  int unheld = 0;
  bit record_seen [512];

  // Registered-side samples
  logic [63:0]  elig_before = '1;
  logic         copy0_was = 1'b0;
  logic         copy1_was = 1'b0;
  logic         frm_was = 1'b0;
  logic         free_was = 1'b0;
  logic [47:0]  copy0_last;
  logic [47:0]  copy1_last;
  logic [127:0] frm_last;
  logic [23:0]  free_last;
  bit           close_fired = 1'b0;
  bit           empty_fired = 1'b0;

  // Sustained-rate measurement
  bit measuring = 1'b0;
  int measure_cycles = 0;
  int bank_access [2] = '{0, 0};
  int measure_copies = 0;
  int measure_frames = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_fanout(int mode);
    logic [63:0] bits;
    case (mode)
      0: bits = random64();
      1: bits = random64() & random64() & random64();
      2: bits = 64'd1 << $urandom_range(63);
      3: bits = '1;
      default: begin
        // About 24 destinations
        bits = random64() & (random64() | random64());
        bits = bits & ~(random64() & random64() & random64());
      end
    endcase
    if (bits == '0) begin
      bits = 64'd1 << $urandom_range(63);
    end
    return bits;
  endfunction

  task automatic fail(string text);
    $error("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Checks of one copy word; shrink copies only on copy1
  task automatic check_copy(logic [47:0] word, bit shrink);
    int          first;
    logic [5:0]  destination;
    logic [63:0] bit_mask;
    first = int'(word[25:6]);
    destination = word[5:0];
    bit_mask = 64'd1 << destination;
    if (!fanout_of.exists(first)) begin
      fail($sformatf("copy for unknown frame %0d", first));
      return;
    end
    if (word[29:26] != count_of[first] || word[32:30] != class_of[first]
        || word[43:33] != {queue_of[first], SLICE} || word[47:44] != sequence_of[first]) begin
      fail($sformatf("copy fields wrong for frame %0d: %h", first, word));
    end
    if ((fanout_of[first] & bit_mask) == '0) begin
      fail($sformatf("copy to %0d not in the fanout of frame %0d", destination, first));
    end
    if ((delivered_of[first] & bit_mask) != '0) begin
      fail($sformatf("destination %0d got frame %0d twice", destination, first));
    end
    if (shrink) begin
      if ((multicast_of[first] & bit_mask) == '0) begin
        fail($sformatf("shrink copy to %0d of frame %0d was never multicast", destination, first));
      end
      if ((lost_of[first] & bit_mask) == '0) begin
        fail($sformatf("shrink copy to %0d of frame %0d that never lost it", destination, first));
      end
    end else if ((multicast_of[first] & bit_mask) != '0) begin
      fail($sformatf("ordinary copy to %0d of frame %0d, which was multicast", destination, first));
    end
    delivered_of[first] = delivered_of[first] | bit_mask;
  endtask

  task automatic check_frame(logic [127:0] word);
    int first;
    first = int'(word[83:64]);
    if (!fanout_of.exists(first)) begin
      fail($sformatf("descriptor for unknown frame %0d", first));
      return;
    end
    if (word[127:106] != '0 || word[87:84] != count_of[first] || word[90:88] != class_of[first]
        || word[101:91] != {queue_of[first], SLICE} || word[105:102] != sequence_of[first]) begin
      fail($sformatf("descriptor fields wrong for frame %0d", first));
    end
    if (word[63:0] == '0 || (word[63:0] & ~multicast_of[first]) != '0) begin
      fail($sformatf("descriptor of frame %0d has multicast %h against %h", first, word[63:0],
                     multicast_of[first]));
    end
    if ((word[63:0] & delivered_of[first]) != '0) begin
      fail($sformatf("descriptor of frame %0d repeats a destination", first));
    end
    if (last_frame_order.exists(int'(queue_of[first])) && last_frame_order[int'(queue_of[first])] > order_of[first]) begin
      fail($sformatf("frame %0d of queue %0d out of order", first, queue_of[first]));
    end
    last_frame_order[int'(queue_of[first])] = order_of[first];
    delivered_of[first] = delivered_of[first] | word[63:0];
    taken_of[first] = 1'b1;
  endtask

  // A free word may only be presented once all hand-offs of its frame are taken
  task automatic check_free_presented(logic [23:0] word);
    int first;
    first = int'(word[19:0]);
    if (first >= EMPTY_BASE) begin
      return;
    end
    if (!fanout_of.exists(first)) begin
      fail($sformatf("free word for unknown frame %0d", first));
    end else if (delivered_of[first] != fanout_of[first]) begin
      fail($sformatf("free word for frame %0d before its last hand-off", first));
    end
  endtask

  task automatic check_free(logic [23:0] word);
    int first;
    first = int'(word[19:0]);
    if (first >= EMPTY_BASE) begin
      if (!empty_pending.exists(first) || word[23:20] != 4'd1) begin
        fail($sformatf("free word %h for no empty cell", word));
      end else begin
        empty_pending.delete(first);
        live_empties--;
      end
      return;
    end
    if (!fanout_of.exists(first)) begin
      return;
    end
    if (freed_of[first]) begin
      fail($sformatf("second free word for frame %0d", first));
    end
    if (word[23:20] != count_of[first]) begin
      fail($sformatf("free word count %0d for frame %0d of %0d cells", word[23:20], first, count_of[first]));
    end
    freed_of[first] = 1'b1;
    waiting.delete(first);
    live_frames--;
    frees++;
  endtask

  // Monitor: handshakes as seen at the rising edge
  always @(posedge clk) begin
    close_fired = 1'b0;
    empty_fired = 1'b0;
    if (rst_n) begin
      // Idle only with nothing held
      if (idle && (live_frames != 0 || live_empties != 0)) begin
        fail($sformatf("idle with %0d frames and %0d empty cells held", live_frames, live_empties));
      end

      // Ports hold their word until taken
      if (copy0_was && (!copy0_valid || copy0_data != copy0_last)) fail("copy0 dropped or changed a word");
      if (copy1_was && (!copy1_valid || copy1_data != copy1_last)) fail("copy1 dropped or changed a word");
      if (frm_was && (!frm_valid || frm_data != frm_last)) fail("frm dropped or changed a word");
      if (free_was && (!free_valid || free_data != free_last)) fail("free dropped or changed a word");

      // A new descriptor on frm holds no destination that was ineligible when it was loaded
      if (frm_valid && !frm_was && (frm_data[63:0] & ~elig_before) != '0) begin
        fail("descriptor presented with an ineligible destination");
      end
      if (free_valid) begin
        check_free_presented(free_data);
      end
      if (bist_active && (u_dut.u_refcount.g_bank[0].ram_ce || u_dut.u_refcount.g_bank[1].ram_ce)) begin
        fail("functional access during BIST");
      end

      // Lost destinations of frames still waiting
      foreach (waiting[first]) begin
        lost_of[first] = lost_of[first] | (multicast_of[first] & ~elig_vector);
      end

      if (close_valid && close_ready) begin
        int first;
        first = int'(close_first);
        if (!elig_valid) fail("close before the first vector");
        fanout_of[first] = close_fanout;
        multicast_of[first] = close_fanout & elig_vector;
        delivered_of[first] = '0;
        lost_of[first] = '0;
        count_of[first] = close_count;
        class_of[first] = close_class;
        queue_of[first] = close_queue;
        sequence_of[first] = close_sequence;
        order_of[first] = closes;
        freed_of[first] = 1'b0;
        taken_of[first] = 1'b0;
        waiting[first] = 1'b1;
        closes++;
        live_frames++;
        close_fired = 1'b1;
        if (measuring) measure_frames++;
      end
      if (empty_valid && empty_ready) begin
        empty_pending[int'(empty_cell)] = 1'b1;
        live_empties++;
        empties++;
        empty_fired = 1'b1;
      end
      // Paths inside the reference-count engine
      if (u_dut.u_refcount.record_take) begin
        record_seen[u_dut.u_refcount.record_index] = 1'b1;
      end
      if (u_dut.u_refcount.g_bank[0].write_push && u_dut.u_refcount.write_count[0] == 3'd4) fail("bank 0 write queue overflow");
      if (u_dut.u_refcount.g_bank[1].write_push && u_dut.u_refcount.write_count[1] == 3'd4) fail("bank 1 write queue overflow");
      if (u_dut.u_refcount.shrink_event_valid && !u_dut.u_refcount.held[0]
          && !(u_dut.u_refcount.queue_accept[0] && u_dut.u_refcount.join_bank[0][0])
          && !(u_dut.u_refcount.queue_accept[1] && u_dut.u_refcount.join_bank[1][0])) begin
        fail("shrink event not counted");
      end
      if (u_dut.u_refcount.g_bank[0].issue) updates++;
      if (u_dut.u_refcount.g_bank[1].issue) updates++;
      if (u_dut.u_refcount.evict) evictions++;
      if (u_dut.u_refcount.open_valid && !u_dut.u_refcount.create_held) unheld++;

      if (copy0_valid && copy0_ready) begin
        check_copy(copy0_data, 1'b0);
        copies0++;
        if (measuring) measure_copies++;
      end
      if (copy1_valid && copy1_ready) begin
        check_copy(copy1_data, 1'b1);
        copies1++;
        if (measuring) measure_copies++;
      end
      if (frm_valid && frm_ready) begin
        check_frame(frm_data);
        frames_taken++;
      end
      if (free_valid && free_ready) begin
        check_free(free_data);
      end

      if (measuring) begin
        measure_cycles++;
        for (int b = 0; b < 2; b++) begin
          if (b == 0 ? u_dut.u_refcount.g_bank[0].ram_ce : u_dut.u_refcount.g_bank[1].ram_ce) begin
            bank_access[b]++;
          end
        end
      end

      copy0_was = copy0_valid && !copy0_ready;
      copy1_was = copy1_valid && !copy1_ready;
      frm_was = frm_valid && !frm_ready;
      free_was = free_valid && !free_ready;
      copy0_last = copy0_data;
      copy1_last = copy1_data;
      frm_last = frm_data;
      free_last = free_data;
      elig_before = elig_vector;
    end
    cycle++;
  end

  // Stimulus, applied after the falling edge
  always @(negedge clk) begin
    if (close_fired) begin
      close_valid = 1'b0;
    end
    if (empty_fired) begin
      empty_valid = 1'b0;
    end
    if (traffic) begin
      if (!close_valid && $urandom_range(99) < close_rate) begin
        int queue;
        queue = $urandom_range(15) * 13;
        close_valid = 1'b1;
        close_fanout = random_fanout((fanout_mode < 0) ? $urandom_range(4) : fanout_mode);
        close_first = 20'(next_first);
        next_first++;
        close_count = 4'($urandom_range(8, 1));
        close_class = 3'($urandom_range(7));
        close_queue = 8'(queue);
        close_sequence = next_sequence[queue];
        next_sequence[queue] = next_sequence[queue] + 4'd1;
      end
      if (!empty_valid && $urandom_range(99) < empty_rate) begin
        empty_valid = 1'b1;
        empty_cell = 20'(EMPTY_BASE + next_empty);
        next_empty++;
      end
      if ($urandom_range(99) < elig_rate) begin
        case (elig_mode)
          0: elig_vector = elig_vector & ~(64'd1 << $urandom_range(63));
          1: elig_vector = elig_vector | (64'd1 << $urandom_range(63));
          2: elig_vector = random64() | random64();
          default: elig_vector = ($urandom_range(1) != 0) ? (elig_vector & random64() | random64())
                                                          : (elig_vector | random64());
        endcase
      end
      copy0_ready = $urandom_range(99) < copy0_rate;
      copy1_ready = $urandom_range(99) < copy1_rate;
      frm_ready = $urandom_range(99) < frm_rate;
      free_ready = $urandom_range(99) < free_rate;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_ports(int copy0, int copy1, int frame, int free);
    copy0_rate = copy0;
    copy1_rate = copy1;
    frm_rate = frame;
    free_rate = free;
  endtask

  // Stop new work, open every port and wait until the block is idle
  task automatic drain(int limit);
    int waited;
    close_rate = 0;
    empty_rate = 0;
    elig_rate = 0;
    set_ports(100, 100, 100, 100);
    waited = 0;
    while (!(idle && !close_valid && !empty_valid && live_frames == 0 && live_empties == 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no idle after %0d cycles: %0d frames, %0d empty cells held", limit, live_frames,
                     live_empties));
    end
  endtask

  // Directed shrink: waiting frames lose a destination, copy1 has room
  task automatic shrink_latency();
    int changed;
    int seen;
    traffic = 1'b0;
    @(negedge clk);
    elig_vector = '1;
    copy0_ready = 1'b1;
    copy1_ready = 1'b1;
    frm_ready = 1'b0;
    free_ready = 1'b1;
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      #1;
      close_valid = 1'b1;
      close_fanout = 64'h0000_0000_0000_00ff << (8 * n);
      close_first = 20'(next_first);
      next_first++;
      close_count = 4'd8;
      close_class = 3'd1;
      close_queue = 8'd200;
      close_sequence = next_sequence[200];
      next_sequence[200] = next_sequence[200] + 4'd1;
      do begin
        @(posedge clk);
        #1;
      end while (!close_fired);
    end
    repeat (20) @(negedge clk);
    if (copy1_valid) fail("copy1 busy before the directed shrink");

    // Destination 11 belongs to the second frame, which waits behind the first
    elig_vector = ~(64'd1 << 11);
    changed = cycle;
    seen = -1;
    for (int n = 0; n < 8 && seen < 0; n++) begin
      @(posedge clk);
      #1;
      if (copy1_valid) seen = cycle;
    end
    // Cycles from the new vector at the pin register to the copy in the port register
    if (seen < 0) begin
      fail("no shrink copy after the directed shrink");
    end else begin
      $display("FIGURE shrink_to_copy1_cycles %0d", seen - changed);
      if (seen - changed != 2) fail($sformatf("shrink copy after %0d cycles, expected 2", seen - changed));
      if (copy1_data[5:0] != 6'd11) fail("directed shrink copy to the wrong destination");
    end
    @(negedge clk);
    frm_ready = 1'b1;
    traffic = 1'b1;
  endtask

  // BIST through the functional write-data loop, then the init pulse
  task automatic bist_pass();
    traffic = 1'b0;
    @(negedge clk);
    bist_active = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int address = 0; address < 256; address++) begin
          bist_valid = 1'b1;
          bist_write = (pass == 0);
          bist_addr = 8'(address);
          bist_pattern = 2'(pattern);
          @(negedge clk);
        end
      end
    end
    bist_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail != 2'b00) fail($sformatf("record banks failed BIST: %b", bist_fail));
    bist_active = 1'b0;
    repeat (2) @(negedge clk);
    init = 1'b1;
    @(negedge clk);
    init = 1'b0;
    if (!idle) fail("not idle after BIST");
    traffic = 1'b1;
  endtask

  initial begin
    int missing;
    int dropped;
    int stalled;
    foreach (next_sequence[q]) next_sequence[q] = '0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // No close before the first vector
    close_valid = 1'b1;
    close_fanout = 64'h3;
    close_first = 20'(next_first);
    next_first++;
    close_count = 4'd3;
    close_class = 3'd0;
    close_queue = 8'd0;
    close_sequence = next_sequence[0];
    next_sequence[0] = next_sequence[0] + 4'd1;
    repeat (40) @(negedge clk);
    if (closes != 0) fail("close taken before elig_valid");
    if (!idle) fail("not idle after reset");
    elig_valid = 1'b1;
    traffic = 1'b1;

    // Mixed traffic with random backpressure
    close_rate = 30;
    fanout_mode = -1;
    elig_rate = 5;
    elig_mode = 3;
    empty_rate = 10;
    set_ports(70, 70, 50, 70);
    wait_cycles(40000);

    // Frames held at frm while the vector keeps shrinking and growing
    $display("phase: shrink");
    close_rate = 40;
    fanout_mode = 0;
    elig_rate = 30;
    elig_mode = 3;
    set_ports(60, 40, 5, 60);
    wait_cycles(30000);

    // Long stalls on every port
    $display("phase: stalls");
    close_rate = 60;
    fanout_mode = -1;
    elig_rate = 10;
    set_ports(20, 30, 20, 10);
    wait_cycles(30000);

    drain(5000);
    shrink_latency();
    drain(5000);

    // Free port stopped: closes go on until every record is in use
    $display("phase: records");
    close_rate = 80;
    fanout_mode = 2;
    elig_rate = 0;
    empty_rate = 0;
    set_ports(100, 100, 100, 0);
    stalled = 0;
    for (int n = 0; n < 20000 && stalled < 200; n++) begin
      @(posedge clk);
      #1;
      stalled = (close_valid && !close_ready) ? stalled + 1 : 0;
    end
    $display("records: closes stopped with %0d records in use", $countones(u_dut.u_refcount.used));
    if ($countones(u_dut.u_refcount.used) != 512) fail("closes stopped while records were free");
    drain(20000);

    // Sustained rate: 0.03 frames and about 0.5 copies a cycle
    $display("phase: sustained");
    @(negedge clk);
    elig_vector = 64'h000f_000f_000f_000f;
    close_rate = 3;
    fanout_mode = 4;
    elig_rate = 0;
    empty_rate = 1;
    set_ports(90, 100, 80, 100);
    wait_cycles(2000);
    measuring = 1'b1;
    wait_cycles(20000);
    measuring = 1'b0;
    $display("FIGURE frames_per_cycle %0.3f", real'(measure_frames) / measure_cycles);
    $display("FIGURE copies_per_cycle %0.3f", real'(measure_copies) / measure_cycles);
    for (int b = 0; b < 2; b++) begin
      $display("FIGURE bank%0d_accesses_per_cycle %0.3f", b, real'(bank_access[b]) / measure_cycles);
      if (real'(bank_access[b]) / measure_cycles >= 0.7) fail($sformatf("bank %0d above 0.7 accesses a cycle", b));
    end

    // BIST and init, then traffic again
    drain(5000);
    $display("phase: bist");
    bist_pass();
    close_rate = 50;
    fanout_mode = -1;
    elig_rate = 20;
    elig_mode = 3;
    empty_rate = 20;
    set_ports(80, 60, 40, 50);
    wait_cycles(30000);
    drain(10000);

    // Summary
    missing = 0;
    foreach (record_seen[r]) if (!record_seen[r]) missing++;
    if (missing != 0) fail($sformatf("%0d records never allocated", missing));
    dropped = 0;
    foreach (fanout_of[first]) begin
      if (multicast_of[first] != '0 && !taken_of[first]) dropped++;
      if (delivered_of[first] != fanout_of[first]) begin
        fail($sformatf("frame %0d missed destinations %h", first, fanout_of[first] & ~delivered_of[first]));
      end
      if (!freed_of[first]) fail($sformatf("frame %0d never freed", first));
      if (multicast_of[first] != '0 && (lost_of[first] & multicast_of[first]) != '0) shrink_frames++;
    end
    if (u_dut.u_refcount.used != '0) fail("records still allocated at the end");
    $display("closes %0d, copies %0d ordinary and %0d shrink, descriptors %0d taken and %0d dropped, frames with shrinks %0d, free words %0d, empty cells %0d",
             closes, copies0, copies1, frames_taken, dropped, shrink_frames, frees, empties);
    $display("record updates %0d, write-backs %0d, frames without an entry %0d", updates, evictions, unheld);
    if (copies1 < 100 || shrink_frames < 100 || dropped < 50 || closes < 5000 || empties < 1000
        || updates < 100 || evictions < 100 || unheld < 10) begin
      fail("too little coverage");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
