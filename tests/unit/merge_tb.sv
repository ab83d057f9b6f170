// Unit testbench of mfa_output_merge
//
// Eight slice models drive random copies, shrink copies, frames and free words
// into the merge, and the lane, frame and free receivers answer with random
// credit and ready patterns. A scoreboard checks that every word leaves exactly
// once and unchanged, that frames and free words of each slice keep their
// order, that no lane runs out of credit, and that no free word leaves before
// every hand-off taken from its slice before it has left. Directed phases
// measure the copy rate, the shrink-copy latency and the fence under a stalled
// frame port.
module merge_tb;

  localparam int SERIALS = 1 << 16;
  localparam int HANDOFFS = 1 << 18;
  localparam int SLICES = 8;

  // Port kinds of a slice
  localparam int ORDINARY = 0;
  localparam int SHRINK = 1;
  localparam int FRAME = 2;
  localparam int FREE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // Merge ports
  logic [7:0]    copy0_valid;
  logic [7:0]    copy0_ready;
  logic [383:0]  copy0_data;
  logic [7:0]    copy1_valid;
  logic [7:0]    copy1_ready;
  logic [383:0]  copy1_data;
  logic [7:0]    frm_valid;
  logic [7:0]    frm_ready;
  logic [1023:0] frm_data;
  logic [7:0]    free_valid;
  logic [7:0]    free_ready;
  logic [191:0]  free_data;
  logic          ucast0_valid;
  logic [47:0]   ucast0_data;
  logic          ucast0_credit;
  logic          ucast1_valid;
  logic [47:0]   ucast1_data;
  logic          ucast1_credit;
  logic          ucast2_valid;
  logic [47:0]   ucast2_data;
  logic          ucast2_credit;
  logic          ucast3_valid;
  logic [47:0]   ucast3_data;
  logic          ucast3_credit;
  logic          frame_valid;
  logic          frame_ready;
  logic [127:0]  frame_data;
  logic          free0_valid;
  logic          free0_ready;
  logic [23:0]   free0_data;
  logic          free1_valid;
  logic          free1_ready;
  logic [23:0]   free1_data;
  logic          idle;

  mfa_output_merge u_dut (.*);

  // Word contents
  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] h;
    h = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA6B ^ 32'(c) * 32'hC2B2_AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h ^ (h >> 13);
  endfunction

  function automatic logic [47:0] copy_word(input int s, input int kind, input int serial);
    logic [31:0] h;
    h = mix(s, kind, serial);
    return {3'(s), 1'(kind), 16'(serial), h[27:0]};
  endfunction

  function automatic logic [127:0] frame_word(input int s, input int serial);
    logic [95:0] h;
    h = {mix(s, 2, serial), mix(s, 4, serial), mix(s, 5, serial)};
    return {22'b0, 3'(s), 16'(serial), h[86:0]};
  endfunction

  function automatic logic [23:0] free_word(input int s, input int serial);
    logic [31:0] h;
    h = mix(s, 3, serial);
    return {3'(s), 16'(serial), h[4:0]};
  endfunction

  // Phase knobs, set by the sequence below
  int     offer_percent [4];
  bit     slice_on [SLICES];
  int     ready_percent;
  int     free_ready_percent;
  int     credit_delay_min;
  int     credit_delay_max;
  bit     credit_hold;
  int     credit_extra_percent;
  bit     shrink_one_at_a_time;
  bit     measuring;
  bit     clear_measure;

  // Slice models
  bit     offer [SLICES][4];
  int     offer_serial [SLICES][4];
  int     offer_since [SLICES][4];
  int     next_serial [SLICES][4];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      copy0_valid[s] = offer[s][ORDINARY];
      copy0_data[s*48 +: 48] = copy_word(s, ORDINARY, offer_serial[s][ORDINARY]);
      copy1_valid[s] = offer[s][SHRINK];
      copy1_data[s*48 +: 48] = copy_word(s, SHRINK, offer_serial[s][SHRINK]);
      frm_valid[s] = offer[s][FRAME];
      frm_data[s*128 +: 128] = frame_word(s, offer_serial[s][FRAME]);
      free_valid[s] = offer[s][FREE];
      free_data[s*24 +: 24] = free_word(s, offer_serial[s][FREE]);
    end
  end

  // Receivers
  int         credit [4];
  int         due [4][16];
  int         due_head [4];
  int         due_count [4];
  logic [3:0] credit_out;

  assign ucast0_credit = credit_out[0];
  assign ucast1_credit = credit_out[1];
  assign ucast2_credit = credit_out[2];
  assign ucast3_credit = credit_out[3];

  // Scoreboard
  bit     live [SLICES][4][SERIALS];
  int     take_cycle [SLICES][4][SERIALS];
  int     since_cycle [SLICES][SERIALS];
  int     handoff_index [SLICES][3][SERIALS];
  int     free_needs [SLICES][SERIALS];
  bit     handoff_gone [SLICES][HANDOFFS];
  int     handoff_total [SLICES];
  int     handoff_floor [SLICES];
  int     handoffs_inside [SLICES];
  int     taken_count [SLICES];
  int     ordinary_floor [SLICES];
  int     frame_expected [SLICES];
  int     free_expected [SLICES];
  int     in_merge;
  int     shrink_inside;

  // Results
  int     errors;
  int     cycle;
  int     copies_out;
  int     ordinary_out;
  int     shrink_out;
  int     frames_out;
  int     frees_out;
  int     shrink_latency_max;
  int     shrink_latency_max_all;
  int     overtakes;
  int     free_wait_max;
  int     frees_held;
  int     same_cycle_takes;
  int     idle_errors;
  int     grant_misses;
  int     handoffs_inside_max;
  int     ordinary_by_slice [SLICES];
  int     frames_by_slice [SLICES];

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // One clock of the bench: check what left, record what was taken, then
  // drive the next cycle's inputs. Everything here is sampled before the edge.
  always @(posedge clk) begin
    int   gone_slice [8];
    int   gone_index [8];
    int   gone_count;
    bit   shrink_busy;
    bit   shrink_started;
    logic [3:0] ready [SLICES];

    cycle = cycle + 1;
    for (int s = 0; s < SLICES; s++) begin
      ready[s] = {free_ready[s], frm_ready[s], copy1_ready[s], copy0_ready[s]};
    end

    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        credit[l] = 8;
        due_head[l] = 0;
        due_count[l] = 0;
      end
    end else begin
      gone_count = 0;

      if (clear_measure) begin
        shrink_latency_max = 0;
        overtakes = 0;
        free_wait_max = 0;
      end

      if (in_merge > 0 && idle) begin
        idle_errors++;
        if (idle_errors <= 5) begin
          $display("ERROR cycle %0d: idle is high with %0d words inside", cycle, in_merge);
        end
      end

      // Unicast lanes
      for (int l = 0; l < 4; l++) begin
        logic        valid;
        logic [47:0] data;
        int          s;
        int          kind;
        int          serial;

        valid = l == 0 ? ucast0_valid : l == 1 ? ucast1_valid : l == 2 ? ucast2_valid : ucast3_valid;
        data = l == 0 ? ucast0_data : l == 1 ? ucast1_data : l == 2 ? ucast2_data : ucast3_data;
        if (valid) begin
          s = int'(data[47:45]);
          kind = int'(data[44]);
          serial = int'(data[43:28]);
          if (credit[l] <= 0) begin
            errors++;
            $display("ERROR cycle %0d: lane %0d sends with no credit", cycle, l);
          end
          credit[l] = credit[l] - 1;
          if (due_count[l] < 16) begin
            due[l][(due_head[l] + due_count[l]) % 16] = cycle + pick(credit_delay_min, credit_delay_max);
            due_count[l] = due_count[l] + 1;
          end
          if (!live[s][kind][serial] || data != copy_word(s, kind, serial)) begin
            errors++;
            $display("ERROR cycle %0d: lane %0d sends an unknown or repeated copy %h", cycle, l, data);
          end else begin
            live[s][kind][serial] = 1'b0;
            in_merge = in_merge - 1;
            copies_out = copies_out + 1;
            gone_slice[gone_count] = s;
            gone_index[gone_count] = handoff_index[s][kind][serial];
            gone_count = gone_count + 1;
            if (kind == SHRINK) begin
              int latency;
              bit overtook;
              shrink_out = shrink_out + 1;
              shrink_inside = shrink_inside - 1;
              latency = cycle - since_cycle[s][serial];
              if (latency > shrink_latency_max_all) begin
                shrink_latency_max_all = latency;
              end
              if (measuring && latency > shrink_latency_max) begin
                shrink_latency_max = latency;
              end
              overtook = 1'b0;
              for (int o = 0; o < SLICES; o++) begin
                while (ordinary_floor[o] < taken_count[o] && !live[o][ORDINARY][ordinary_floor[o]]) begin
                  ordinary_floor[o] = ordinary_floor[o] + 1;
                end
                if (ordinary_floor[o] < taken_count[o]
                    && take_cycle[o][ORDINARY][ordinary_floor[o]] < take_cycle[s][SHRINK][serial]) begin
                  overtook = 1'b1;
                end
              end
              if (overtook) begin
                overtakes = overtakes + 1;
              end
            end else begin
              ordinary_out = ordinary_out + 1;
              ordinary_by_slice[s] = ordinary_by_slice[s] + 1;
            end
          end
        end
      end

      // Frame port
      if (frame_valid && frame_ready) begin
        int s;
        int serial;
        s = int'(frame_data[105:103]);
        serial = int'(frame_data[102:87]);
        if (!live[s][FRAME][serial] || frame_data != frame_word(s, serial)) begin
          errors++;
          $display("ERROR cycle %0d: frame port sends an unknown or repeated frame %h", cycle, frame_data);
        end else begin
          if (serial != frame_expected[s]) begin
            errors++;
            $display("ERROR cycle %0d: slice %0d frame %0d leaves before frame %0d", cycle, s, serial, frame_expected[s]);
          end
          frame_expected[s] = serial + 1;
          live[s][FRAME][serial] = 1'b0;
          in_merge = in_merge - 1;
          frames_out = frames_out + 1;
          frames_by_slice[s] = frames_by_slice[s] + 1;
          gone_slice[gone_count] = s;
          gone_index[gone_count] = handoff_index[s][FRAME][serial];
          gone_count = gone_count + 1;
        end
      end

      // Free lanes: every hand-off that a free word waits for must have left
      // in an earlier cycle, so this cycle's hand-offs are marked afterwards.
      for (int k = 0; k < 2; k++) begin
        logic        valid;
        logic        accepted;
        logic [23:0] data;
        int          s;
        int          serial;

        valid = k == 0 ? free0_valid : free1_valid;
        accepted = k == 0 ? free0_ready : free1_ready;
        data = k == 0 ? free0_data : free1_data;
        if (valid && accepted) begin
          s = int'(data[23:21]);
          serial = int'(data[20:5]);
          if (!live[s][FREE][serial] || data != free_word(s, serial)) begin
            errors++;
            $display("ERROR cycle %0d: free lane %0d sends an unknown or repeated word %h", cycle, k, data);
          end else begin
            if (serial != free_expected[s]) begin
              errors++;
              $display("ERROR cycle %0d: slice %0d free word %0d leaves before word %0d", cycle, s, serial, free_expected[s]);
            end
            free_expected[s] = serial + 1;
            while (handoff_floor[s] < handoff_total[s] && handoff_gone[s][handoff_floor[s]]) begin
              handoff_floor[s] = handoff_floor[s] + 1;
            end
            if (handoff_floor[s] < free_needs[s][serial]) begin
              errors++;
              $display("ERROR cycle %0d: slice %0d free word %0d leaves before hand-off %0d has left",
                       cycle, s, serial, handoff_floor[s]);
            end
            if (measuring && cycle - take_cycle[s][FREE][serial] > free_wait_max) begin
              free_wait_max = cycle - take_cycle[s][FREE][serial];
            end
            live[s][FREE][serial] = 1'b0;
            in_merge = in_merge - 1;
            frees_out = frees_out + 1;
          end
        end
      end

      for (int g = 0; g < gone_count; g++) begin
        handoff_gone[gone_slice[g]][gone_index[g]] = 1'b1;
        handoffs_inside[gone_slice[g]] = handoffs_inside[gone_slice[g]] - 1;
      end

      // The allocator grants a lane only to a register that will hold a copy
      // (a look inside the merge, because a miss only costs a lane cycle).
      for (int l = 0; l < 4; l++) begin
        if ((u_dut.u_copy.shrink_grant[4*l +: 4] & ~u_dut.u_copy.shrink_valid) != '0
            || (u_dut.u_copy.ordinary_grant[8*l +: 8] & ~u_dut.u_copy.column_valid) != '0) begin
          grant_misses = grant_misses + 1;
        end
      end

      // Credit returned this cycle; the count saturates at eight
      for (int l = 0; l < 4; l++) begin
        if (credit_out[l] && credit[l] < 8) begin
          credit[l] = credit[l] + 1;
        end
      end

      // Words taken from the slices; a hand-off taken in the same cycle as a
      // free word counts as taken before it.
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < 4; p++) begin
          if (offer[s][p] && ready[s][p]) begin
            int serial;
            serial = offer_serial[s][p];
            live[s][p][serial] = 1'b1;
            take_cycle[s][p][serial] = cycle;
            in_merge = in_merge + 1;
            if (p == ORDINARY) begin
              taken_count[s] = taken_count[s] + 1;
            end
            if (p == SHRINK) begin
              since_cycle[s][serial] = offer_since[s][p];
              shrink_inside = shrink_inside + 1;
            end
            if (p != FREE) begin
              handoff_index[s][p][serial] = handoff_total[s];
              handoff_total[s] = handoff_total[s] + 1;
              handoffs_inside[s] = handoffs_inside[s] + 1;
              if (handoffs_inside[s] > handoffs_inside_max) begin
                handoffs_inside_max = handoffs_inside[s];
              end
            end
          end
        end
        if (offer[s][FREE] && ready[s][FREE]) begin
          free_needs[s][offer_serial[s][FREE]] = handoff_total[s];
          if ((offer[s][ORDINARY] && ready[s][ORDINARY]) || (offer[s][SHRINK] && ready[s][SHRINK])
              || (offer[s][FRAME] && ready[s][FRAME])) begin
            same_cycle_takes = same_cycle_takes + 1;
          end
        end
        if (offer[s][FREE] && !ready[s][FREE]) begin
          frees_held = frees_held + 1;
        end
      end
    end

    // Next offers; a lone shrink copy is offered only while no other is
    // offered or inside.
    shrink_busy = shrink_inside > 0;
    for (int s = 0; s < SLICES; s++) begin
      if (offer[s][SHRINK] && !ready[s][SHRINK]) begin
        shrink_busy = 1'b1;
      end
    end
    shrink_started = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (!rst_n) begin
          offer[s][p] <= 1'b0;
        end else if (!offer[s][p] || ready[s][p]) begin
          bit go;
          go = slice_on[s] && chance(offer_percent[p]);
          if (p == SHRINK && shrink_one_at_a_time) begin
            go = go && !shrink_busy && !shrink_started;
            shrink_started = shrink_started | go;
          end
          if (go && next_serial[s][p] >= SERIALS) begin
            errors++;
            $display("ERROR cycle %0d: the bench ran out of serial numbers", cycle);
            go = 1'b0;
          end
          offer[s][p] <= go;
          if (go) begin
            offer_serial[s][p] <= next_serial[s][p];
            offer_since[s][p] <= cycle + 1;
            next_serial[s][p] <= next_serial[s][p] + 1;
          end
        end
      end
    end

    // Receivers
    frame_ready <= rst_n && chance(ready_percent);
    free0_ready <= rst_n && chance(free_ready_percent);
    free1_ready <= rst_n && chance(free_ready_percent);
    for (int l = 0; l < 4; l++) begin
      bit give;
      give = 1'b0;
      if (rst_n && !credit_hold && due_count[l] > 0 && due[l][due_head[l]] <= cycle + 1) begin
        give = 1'b1;
        due_head[l] = (due_head[l] + 1) % 16;
        due_count[l] = due_count[l] - 1;
      end else if (rst_n && chance(credit_extra_percent)) begin
        give = 1'b1;
      end
      credit_out[l] <= give;
    end
  end

  // Sequence
  int sequence_errors;

  task automatic fail(input string message);
    sequence_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic set_offers(input int ordinary, input int shrink, input int frame, input int free);
    offer_percent[ORDINARY] = ordinary;
    offer_percent[SHRINK] = shrink;
    offer_percent[FRAME] = frame;
    offer_percent[FREE] = free;
  endtask

  task automatic use_slices(input bit [7:0] slices);
    for (int s = 0; s < SLICES; s++) begin
      slice_on[s] = slices[s];
    end
  endtask

  task automatic receivers(input int ready, input int free_ready_in, input int delay_min, input int delay_max);
    ready_percent = ready;
    free_ready_percent = free_ready_in;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start_measure();
    clear_measure = 1'b1;
    run(1);
    clear_measure = 1'b0;
    measuring = 1'b1;
  endtask

  function automatic bit offer_busy();
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (offer[s][p]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Runs with open receivers until every word has left.
  task automatic drain();
    int waited;
    set_offers(0, 0, 0, 0);
    receivers(100, 100, 0, 0);
    credit_hold = 1'b0;
    credit_extra_percent = 0;
    waited = 0;
    while ((in_merge > 0 || offer_busy()) && waited < 5000) begin
      run(1);
      waited++;
    end
    run(8);
    if (in_merge > 0) begin
      fail($sformatf("%0d words never left", in_merge));
    end
    if (!idle) begin
      fail("idle is low after the merge drained");
    end
  endtask

  // Copies per cycle with the lanes' credits coming back at once
  task automatic copy_rate(input string name, input bit [7:0] slices, output real rate);
    int start;
    int by_slice [SLICES];
    int low;
    int high;
    use_slices(slices);
    set_offers(100, 0, 0, 0);
    receivers(100, 100, 0, 0);
    run(100);
    start = copies_out;
    by_slice = ordinary_by_slice;
    run(2000);
    rate = real'(copies_out - start) / 2000.0;
    low = 1 << 30;
    high = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        by_slice[s] = ordinary_by_slice[s] - by_slice[s];
        low = by_slice[s] < low ? by_slice[s] : low;
        high = by_slice[s] > high ? by_slice[s] : high;
      end
    end
    $display("FIGURE %s_copies_per_cycle %0.3f", name, rate);
    $display("FIGURE %s_copies_per_slice_min_max %0d %0d", name, low, high);
    if (real'(low) < 0.95 * real'(high)) begin
      fail($sformatf("%s: slices got %0d to %0d copies", name, low, high));
    end
    drain();
    use_slices(8'hFF);
  endtask

  initial begin
    real rate_all;
    real rate_column;
    real rate_near;
    int  ordinary_start;
    int  shrink_start;
    int  held_start;
    int  frees_start;

    use_slices(8'hFF);
    set_offers(0, 0, 0, 0);
    receivers(100, 100, 1, 1);
    run(4);
    rst_n = 1'b1;
    run(2);
    if (!idle) begin
      fail("idle is low after reset");
    end

    // Random traffic with random receivers
    $display("phase random");
    set_offers(50, 10, 30, 30);
    receivers(70, 60, 1, 12);
    run(3000);
    credit_hold = 1'b1;
    run(60);
    credit_hold = 1'b0;
    run(1000);
    receivers(20, 30, 4, 20);
    run(2000);
    drain();

    // Sustained copy rate
    $display("phase copy rate");
    copy_rate("all_slices", 8'hFF, rate_all);
    copy_rate("one_column", 8'h11, rate_column);
    copy_rate("near_row", 8'h0F, rate_near);
    if (rate_all < 3.99) begin
      fail($sformatf("copy rate %0.3f with every slice busy is below 4", rate_all));
    end
    if (rate_column < 1.99) begin
      fail($sformatf("copy rate %0.3f from one column is below 2", rate_column));
    end
    if (rate_near < 3.99) begin
      fail($sformatf("copy rate %0.3f from the near row is below 4", rate_near));
    end

    // Frame and free port rates
    $display("phase port rates");
    begin
      int frames_start;
      int free_start;
      int by_slice [SLICES];
      int low;
      int high;
      set_offers(0, 0, 100, 0);
      receivers(100, 100, 0, 0);
      run(100);
      frames_start = frames_out;
      by_slice = frames_by_slice;
      run(2000);
      low = 1 << 30;
      high = 0;
      for (int s = 0; s < SLICES; s++) begin
        by_slice[s] = frames_by_slice[s] - by_slice[s];
        low = by_slice[s] < low ? by_slice[s] : low;
        high = by_slice[s] > high ? by_slice[s] : high;
      end
      $display("FIGURE frames_per_cycle %0.3f", real'(frames_out - frames_start) / 2000.0);
      $display("FIGURE frames_per_slice_min_max %0d %0d", low, high);
      if (frames_out - frames_start < 1995 || real'(low) < 0.95 * real'(high)) begin
        fail("the frame port did not carry one frame a cycle shared evenly");
      end
      drain();
      set_offers(0, 0, 0, 100);
      run(100);
      free_start = frees_out;
      run(2000);
      $display("FIGURE free_words_per_cycle %0.3f", real'(frees_out - free_start) / 2000.0);
      if (frees_out - free_start < 3990) begin
        fail("the free lanes did not carry two words a cycle");
      end
      drain();
    end

    // Lone shrink copies under a full ordinary load
    $display("phase shrink latency");
    set_offers(100, 20, 0, 0);
    receivers(100, 100, 0, 0);
    shrink_one_at_a_time = 1'b1;
    shrink_start = shrink_out;
    start_measure();
    run(3000);
    measuring = 1'b0;
    shrink_one_at_a_time = 1'b0;
    drain();
    $display("FIGURE shrink_copies %0d", shrink_out - shrink_start);
    $display("FIGURE shrink_latency_max_cycles %0d", shrink_latency_max);
    $display("FIGURE shrink_overtakes %0d", overtakes);
    if (shrink_latency_max > 3) begin
      fail($sformatf("a lone shrink copy took %0d cycles from its slice port to a lane", shrink_latency_max));
    end
    if (overtakes == 0 || shrink_out == shrink_start) begin
      fail("no shrink copy overtook an ordinary copy");
    end

    // Shrink burst: shrink copies take every lane
    $display("phase shrink burst");
    set_offers(100, 100, 0, 0);
    receivers(100, 100, 0, 0);
    run(50);
    ordinary_start = ordinary_out;
    shrink_start = shrink_out;
    run(500);
    $display("FIGURE burst_shrink_per_cycle %0.3f", real'(shrink_out - shrink_start) / 500.0);
    $display("FIGURE burst_ordinary_per_cycle %0.3f", real'(ordinary_out - ordinary_start) / 500.0);
    if (ordinary_out != ordinary_start) begin
      fail("ordinary copies took lanes while shrink copies waited");
    end
    if (shrink_out - shrink_start < 1990) begin
      fail("shrink copies did not fill the four lanes");
    end
    drain();

    // Fence: the frame port stalls while copies and free words flow
    $display("phase fence");
    set_offers(50, 5, 40, 40);
    receivers(0, 100, 1, 3);
    held_start = frees_held;
    frees_start = frees_out;
    run(400);
    $display("FIGURE fence_free_words_out_during_stall %0d", frees_out - frees_start);
    $display("FIGURE fence_free_word_wait_cycles %0d", frees_held - held_start);
    if (frees_held == held_start) begin
      fail("no free word was held back while the frame port stalled");
    end
    receivers(100, 100, 1, 3);
    run(400);
    receivers(10, 50, 1, 8);
    run(1500);
    drain();

    // Steady traffic: free words never wait for ever
    $display("phase steady");
    set_offers(60, 5, 25, 25);
    receivers(100, 100, 1, 2);
    frees_start = frees_out;
    start_measure();
    run(4000);
    measuring = 1'b0;
    $display("FIGURE steady_free_words %0d", frees_out - frees_start);
    $display("FIGURE steady_free_wait_max_cycles %0d", free_wait_max);
    if (frees_out - frees_start < 1000 || free_wait_max > 100) begin
      fail("free words were held too long under steady traffic");
    end
    drain();

    // Too many credits returned: the count saturates at eight
    $display("phase credit overflow");
    set_offers(70, 10, 20, 20);
    receivers(80, 80, 1, 6);
    credit_extra_percent = 30;
    run(2000);
    credit_extra_percent = 0;
    drain();

    // Random again, with frequent stalls on every receiver
    $display("phase stalls");
    set_offers(40, 15, 40, 40);
    for (int round = 0; round < 20; round++) begin
      receivers(round % 3 == 0 ? 0 : 60, round % 4 == 0 ? 0 : 60, 1, 15);
      credit_hold = (round % 5) == 2;
      run(150);
    end
    credit_hold = 1'b0;
    drain();

    $display("FIGURE copies %0d", copies_out);
    $display("FIGURE frames %0d", frames_out);
    $display("FIGURE free_words %0d", frees_out);
    $display("FIGURE shrink_latency_max_any_cycles %0d", shrink_latency_max_all);
    $display("FIGURE free_word_taken_with_handoff %0d", same_cycle_takes);
    $display("FIGURE handoffs_inside_one_slice_max %0d", handoffs_inside_max);
    $display("FIGURE lane_grants_to_empty_registers %0d", grant_misses);
    if (grant_misses != 0) begin
      fail("a lane was granted to a register that held no copy");
    end
    if (handoffs_inside_max > 31) begin
      fail("more hand-offs of one slice were inside than the fence counters hold");
    end
    if (frames_out == 0 || frees_out == 0 || copies_out == 0) begin
      fail("a port carried no traffic");
    end
    if (errors + idle_errors + sequence_errors != 0) begin
      $fatal(1, "merge_tb FAILED with %0d errors", errors + idle_errors + sequence_errors);
    end
    $display("merge_tb PASSED");
    $finish;
  end

endmodule
