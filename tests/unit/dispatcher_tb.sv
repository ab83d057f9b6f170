// Dispatcher: slice choice, order per slice, lane order within a cycle,
// ready against the staging room, hold, and the sustained rate
`timescale 1ns / 1ps
module dispatcher_tb;

  localparam int DEPTH = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

  logic         desc_valid [2];
  logic         desc_ready [2];
  logic [95:0]  desc_data [2];
  logic         hold;
  logic         empty;
  logic [7:0]   arr_valid;
  logic [7:0]   arr_ready;
  logic [759:0] arr_data;

  mfa_dispatcher #(
    .STAGING_DEPTH(DEPTH)
  ) u_dispatcher (
    .clk(clk),
    .sync_rst_n(rst_n),
    .rst_n(rst_n),
    .column_rst_n({4{rst_n}}),
    .scan_en(1'b0),
    .desc0_valid(desc_valid[0]),
    .desc0_ready(desc_ready[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_ready(desc_ready[1]),
    .desc1_data(desc_data[1]),
    .hold(hold),
    .empty(empty),
    .arr_valid(arr_valid),
    .arr_ready(arr_ready),
    .arr_data(arr_data)
  );

  // Key by the bitwise form of the hash rule
  function automatic logic [10:0] reference(logic [63:0] bits, logic [2:0] cls);
    logic [10:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (bits[i]) begin
        result[(i % 11 + i / 11) % 11] ^= 1'b1;
      end
    end
    result[2:0] ^= cls;
    result[10:8] ^= cls;
    return result;
  endfunction

  // A descriptor for a chosen slice: the class moves key bits 2:0 onto it
  function automatic logic [95:0] descriptor(int slice, logic [19:0] cell_id);
    logic [63:0] bits;
    logic [10:0] plain;
    logic [2:0]  cls;
    bits = {$urandom, $urandom} & {$urandom, $urandom};
    plain = reference(bits, 3'd0);
    cls = plain[2:0] ^ 3'(slice);
    return {9'($urandom), cls, cell_id, bits};
  endfunction

  function automatic logic [94:0] arrival(logic [95:0] word);
    logic [10:0] key;
    key = reference(word[63:0], word[86:84]);
    return {key[10:3], word[86:0]};
  endfunction

  // Stimulus controls
  int   mode = 0;
  int   offer_percent = 100;
  int   ready_percent = 100;
  int   same_slice = -1;
  logic [19:0] next_cell = '0;

  // Lanes hold their word until it is taken
  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      desc_valid[lane] = 1'b0;
      desc_data[lane] = '0;
    end
    arr_ready = '0;
    hold = 1'b1;
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!desc_valid[lane] && ($urandom_range(99) < offer_percent)) begin
        int slice;
        slice = (same_slice >= 0) ? same_slice : $urandom_range(7);
        desc_data[lane] = descriptor(slice, next_cell);
        desc_valid[lane] = 1'b1;
        next_cell++;
      end
    end
    for (int s = 0; s < 8; s++) begin
      arr_ready[s] = ($urandom_range(99) < ready_percent);
    end
  end

  // Scoreboard
  logic [94:0] expected [8][$];
  int          taken = 0;
  int          ready_cycles = 0;
  int          delivered = 0;
  logic [7:0]  last_valid = '0;
  logic [94:0] last_data [8];

  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_ready[0] !== desc_ready[1]) begin
        $error("lane readies differ at cycle %0d", cycle);
        errors++;
      end
      ready_cycles += int'(desc_ready[0]);

      // Lane 0 goes ahead of lane 1 taken in the same cycle
      for (int lane = 0; lane < 2; lane++) begin
        if (desc_valid[lane] && desc_ready[lane]) begin
          logic [94:0] word;
          word = arrival(desc_data[lane]);
          expected[reference(desc_data[lane][63:0], desc_data[lane][86:84]) % 8].push_back(word);
          desc_valid[lane] <= 1'b0;
          taken++;
        end
      end

      for (int s = 0; s < 8; s++) begin
        logic [94:0] word;
        word = arr_data[s*95 +: 95];
        if (last_valid[s] && (!arr_valid[s] || word !== last_data[s])) begin
          $error("slice %0d dropped or changed a word it offered", s);
          errors++;
        end
        if (arr_valid[s] && arr_ready[s]) begin
          if (expected[s].size() == 0) begin
            $error("slice %0d got %h with nothing expected", s, word);
            errors++;
          end else if (word !== expected[s].pop_front()) begin
            $error("slice %0d got %h out of order or wrong", s, word);
            errors++;
          end
          delivered++;
        end
        last_valid[s] = arr_valid[s] & ~arr_ready[s];
        last_data[s] = word;
      end
    end else begin
      last_valid = '0;
    end
  end

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      total += expected[s].size();
    end
    return total;
  endfunction

  task automatic drain();
    offer_percent = 0;
    ready_percent = 100;
    repeat (DEPTH * 8 + 20) @(posedge clk);
    if (outstanding() != 0) begin
      $error("%0d arrivals never reached their slice", outstanding());
      errors++;
    end
    if (!empty) begin
      $error("empty low after the drain");
      errors++;
    end
  endtask

  initial begin
    int start_taken;
    int start_ready;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Ready stays low under hold and rises within three cycles of its release
    repeat (10) @(posedge clk);
    if (desc_ready[0]) begin
      $error("ready high during hold");
      errors++;
    end
    @(negedge clk);
    hold = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    if (!desc_ready[0]) begin
      $error("ready still low three cycles after hold fell");
      errors++;
    end

    // Sustained rate, both lanes every cycle, spread over the slices
    offer_percent = 100;
    ready_percent = 100;
    repeat (50) @(posedge clk);
    start_taken = taken;
    start_ready = ready_cycles;
    repeat (20000) @(posedge clk);
    $display("sustained: %0.4f arrivals a cycle, ready low in %0.3f%% of cycles",
             real'(taken - start_taken) / 20000.0,
             100.0 * (1.0 - real'(ready_cycles - start_ready) / 20000.0));
    if (taken - start_taken < 39600) begin
      $error("sustained rate below 1.98 arrivals a cycle");
      errors++;
    end
    drain();

    // Both lanes to one slice every cycle: lane order and throttling
    same_slice = 5;
    offer_percent = 100;
    ready_percent = 100;
    start_taken = taken;
    repeat (2000) @(posedge clk);
    $display("one slice: %0.3f arrivals a cycle", real'(taken - start_taken) / 2000.0);
    if (taken - start_taken > 2000 + DEPTH) begin
      $error("one slice took more than it can drain");
      errors++;
    end
    same_slice = -1;
    drain();

    // Slices stalled: staging fills, ready falls, nothing is lost
    offer_percent = 100;
    ready_percent = 0;
    repeat (300) @(posedge clk);
    if (desc_ready[0]) begin
      $error("ready high with every slice stalled");
      errors++;
    end
    ready_percent = 100;
    repeat (200) @(posedge clk);
    drain();

    // One slice stalled with every cell sent to it: its staging fills to the
    // last entry and not beyond
    same_slice = 2;
    offer_percent = 100;
    ready_percent = 0;
    repeat (100) @(posedge clk);
    if (expected[2].size() != DEPTH) begin
      $error("stalled slice holds %0d arrivals, expected %0d", expected[2].size(), DEPTH);
      errors++;
    end
    same_slice = -1;
    ready_percent = 100;
    drain();

    // Random offers and random slice ready
    offer_percent = 70;
    ready_percent = 40;
    repeat (20000) @(posedge clk);

    // Hold in mid-traffic
    @(negedge clk);
    hold = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    if (desc_ready[0]) begin
      $error("ready still high two cycles after hold");
      errors++;
    end
    repeat (50) @(posedge clk);
    drain();
    @(negedge clk);
    hold = 1'b0;

    // Reset in mid-traffic empties the staging
    offer_percent = 100;
    ready_percent = 30;
    repeat (500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    for (int s = 0; s < 8; s++) begin
      expected[s].delete();
    end
    desc_valid[0] = 1'b0;
    desc_valid[1] = 1'b0;
    @(posedge clk);
    #0.1;
    if (desc_ready[0] || |arr_valid) begin
      $error("ready or arr_valid high in reset");
      errors++;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (1000) @(posedge clk);
    drain();

    $display("%0d arrivals taken, %0d delivered", taken, delivered);
    if (errors == 0 && delivered > 50000) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
