// Reference-count engine. Each closed frame holds one of 512 records, taken
// from a free bitmap by a pointer that walks round it, until every hand-off of
// the frame has been taken. The owed counts of up to IN_PROGRESS frames live in
// flops; when a new frame needs an entry, the live entry that owes least is
// written back to its record. A take for a frame without an entry becomes a
// read-modify-write of its record bank, queued per bank. When a count reaches
// zero the frame's free word is released and the record returns to the bitmap.
// A free word that finds the free queue full is parked in its record, so the
// frame holds only its record until a walking pointer fetches the word again.
module mfa_refcount_engine #(
  parameter int IN_PROGRESS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         init,

  // Record allocation
  output logic         record_valid,
  output logic [8:0]   record_index,
  input  logic         record_take,
  output logic         write_room,
  output logic         event_room,

  // New frame
  input  logic         open_valid,
  input  logic         open_soon,
  input  logic [8:0]   open_record,
  input  logic [6:0]   open_owed,
  input  logic [19:0]  open_first,
  input  logic [2:0]   open_count,

  // Shrink copy made (one more owed)
  input  logic         shrink_event_valid,
  input  logic [8:0]   shrink_event_record,

  // Hand-offs taken at the ports: 0 copy0, 1 copy1, 2 frm
  input  logic [2:0]   take_valid,
  output logic [2:0]   take_ready,
  input  logic [26:0]  take_record,

  // Free words
  output logic         release_valid,
  input  logic         release_ready,
  output logic [23:0]  release_word,

  // BIST of the two record banks
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  output logic         idle
);

  localparam int ENTRY_BITS = (IN_PROGRESS > 1) ? $clog2(IN_PROGRESS) : 1;
  localparam int EVENTS = 4;

  // Owed field of the record word
  localparam int OWED_LSB = 23;

  // Free bitmap and allocation pointer
  logic [511:0] used;
  logic [8:0]   pointer_next;
  logic         pointer_free;
  logic         return_valid;
  logic [8:0]   return_record;

  assign record_valid = pointer_free;

  // The pointer steps over a record that is still in use. A record freed in
  // the cycle the pointer looks at it is only missed for one lap.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      record_index <= '0;
      pointer_next <= 9'd1;
      pointer_free <= 1'b1;
    end else if (record_take || !pointer_free) begin
      record_index <= pointer_next;
      pointer_next <= pointer_next + 1'b1;
      pointer_free <= !used[pointer_next];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_used
    logic        touch;
    logic [63:0] group_d;

    assign touch = init
                 || (record_take && record_index[8:6] == 3'(g))
                 || (return_valid && return_record[8:6] == 3'(g));

    always_comb begin
      for (int b = 0; b < 64; b++) begin
        group_d[b] = !init
                   && ((used[64*g+b] && !(return_valid && return_record[5:0] == 6'(b)
                                          && return_record[8:6] == 3'(g)))
                       || (record_take && record_index == 9'(64*g+b)));
      end
    end

    mfa_gated_register #(.WIDTH(64)) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(touch),
      .d(group_d),
      .q(used[64*g +: 64])
    );
  end

  // In-progress entries
  logic [IN_PROGRESS-1:0] entry_live;
  logic [IN_PROGRESS-1:0] entry_done;
  logic [8:0]             entry_record [IN_PROGRESS];
  logic [19:0]            entry_first [IN_PROGRESS];
  logic [2:0]             entry_count [IN_PROGRESS];
  logic [6:0]             entry_owed [IN_PROGRESS];
  logic [6:0]             owed_next [IN_PROGRESS];

  // Events in priority order: shrink copy made, frm take, copy1 take, copy0 take
  logic [EVENTS-1:0]      event_valid;
  logic [8:0]             event_record [EVENTS];
  logic [IN_PROGRESS-1:0] hit [EVENTS];
  logic [EVENTS-1:0]      held;
  logic [EVENTS-1:0]      loose;
  logic [EVENTS-1:1]      processed;
  logic [EVENTS-1:0]      same [EVENTS];

  assign event_valid = {take_valid[0], take_valid[1], take_valid[2], shrink_event_valid};
  assign event_record[0] = shrink_event_record;
  assign event_record[1] = take_record[18 +: 9];
  assign event_record[2] = take_record[9 +: 9];
  assign event_record[3] = take_record[0 +: 9];
  assign take_ready = {processed[1], processed[2], processed[3]};

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    for (genvar i = 0; i < IN_PROGRESS; i++) begin : g_match
      assign hit[e][i] = event_valid[e] && entry_live[i] && entry_record[i] == event_record[e];
    end
    for (genvar f = 0; f < EVENTS; f++) begin : g_same
      assign same[e][f] = event_record[e] == event_record[f];
    end
    assign held[e] = |hit[e];
    assign loose[e] = event_valid[e] & !held[e];
  end

  for (genvar i = 0; i < IN_PROGRESS; i++) begin : g_owed
    assign owed_next[i] = entry_owed[i] + 7'(hit[0][i]) - 7'(hit[1][i]) - 7'(hit[2][i]) - 7'(hit[3][i]);
  end

  // Takes of frames without an entry: one record per bank a cycle, with all
  // of this cycle's events for that record folded into one update
  logic [1:0]        queue_push;
  logic [1:0]        queue_ready;
  logic [1:0]        queue_accept;
  logic [1:0]        queue_low;
  logic [2:0]        queue_delta [2];
  logic [7:0]        queue_addr [2];
  logic [EVENTS-1:0] join_bank [2];

  for (genvar b = 0; b < 2; b++) begin : g_fold
    logic [EVENTS-1:0] lead;
    logic [EVENTS-1:0] candidate;

    for (genvar e = 0; e < EVENTS; e++) begin : g_candidate
      assign candidate[e] = loose[e] && event_record[e][0] == 1'(b);
    end

    always_comb begin
      lead = '0;
      for (int e = EVENTS - 1; e >= 0; e--) begin
        if (candidate[e]) begin
          lead = '0;
          lead[e] = 1'b1;
        end
      end
    end

    always_comb begin
      queue_delta[b] = '0;
      queue_addr[b] = '0;
      for (int e = 0; e < EVENTS; e++) begin
        join_bank[b][e] = candidate[e] && |(lead & same[e]);
        if (lead[e]) begin
          queue_addr[b] = event_record[e][8:1];
        end
        if (join_bank[b][e]) begin
          queue_delta[b] = (e == 0) ? queue_delta[b] + 3'd1 : queue_delta[b] - 3'd1;
        end
      end
    end

    // A shrink event always finds room, because shrink copies are only made
    // while both queues have two free entries. Takes alone fill a queue to two
    // words at most. Otherwise a stream of takes of written-back frames keeps
    // a queue at three words and holds every shrink copy back.
    assign queue_accept[b] = (|candidate) & queue_ready[b] & (candidate[0] | queue_low[b]);
    assign queue_push[b] = queue_accept[b] && queue_delta[b] != 3'd0;
  end

  for (genvar e = 1; e < EVENTS; e++) begin : g_processed
    assign processed[e] = held[e]
                        || (queue_accept[0] && join_bank[0][e])
                        || (queue_accept[1] && join_bank[1][e]);
  end

  // Entry choice for a new frame, a victim to write back and a finished entry
  logic [IN_PROGRESS-1:0] entry_free;
  logic                   create_held;
  logic [ENTRY_BITS-1:0]  create_entry;
  logic                   done_any;
  logic [ENTRY_BITS-1:0]  done_entry;
  logic [ENTRY_BITS-1:0]  victim;
  logic [ENTRY_BITS-1:0]  victim_next;
  logic [1:0]             write_low;
  logic [1:0]             write_open;
  logic                   done_ok;
  logic                   done_bank;
  logic                   victim_bank;
  logic                   victim_safe;
  logic                   evict;
  logic                   release_done;

  assign entry_free = ~entry_live & ~entry_done;
  assign create_held = |entry_free;

  always_comb begin
    create_entry = '0;
    done_entry = '0;
    for (int i = IN_PROGRESS - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        create_entry = ENTRY_BITS'(i);
      end
      if (entry_done[i]) begin
        done_entry = ENTRY_BITS'(i);
      end
    end
  end

  assign done_any = |entry_done;

  // Victim for the next cycle: the live entry that owes least, all pairs
  // compared at once
  logic [IN_PROGRESS-1:0] least;

  for (genvar i = 0; i < IN_PROGRESS; i++) begin : g_least
    logic [IN_PROGRESS-1:0] beats;

    for (genvar j = 0; j < IN_PROGRESS; j++) begin : g_pair
      if (i == j) begin : g_self
        assign beats[j] = entry_live[i];
      end else if (i < j) begin : g_lower
        assign beats[j] = !entry_live[j] || entry_owed[i] <= entry_owed[j];
      end else begin : g_upper
        assign beats[j] = !entry_live[j] || entry_owed[i] < entry_owed[j];
      end
    end

    assign least[i] = &beats;
  end

  always_comb begin
    victim_next = '0;
    for (int i = 0; i < IN_PROGRESS; i++) begin
      if (least[i]) begin
        victim_next = victim_next | ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else begin
      victim <= victim_next;
    end
  end

  // Write queue room. We let a close start only while both queues hold at
  // most one word, which leaves places for its own write and for the write of
  // the close before it. Other writes keep to the same limit, and each bank
  // takes one write a cycle, so the queues never overflow.
  logic [2:0] write_count [2];

  for (genvar b = 0; b < 2; b++) begin : g_write_open
    assign write_low[b] = write_count[b] <= 3'd1;
    assign write_open[b] = write_low[b] && !(open_valid && open_record[0] == 1'(b));
  end

  assign write_room = write_low[0] & write_low[1];

  assign done_bank = entry_record[done_entry][0];
  assign done_ok = done_any & write_open[done_bank];

  // A victim that owes four or more, or that no event hits, cannot finish in
  // this cycle. This test leaves the count adders off the write queues.
  assign victim_bank = entry_record[victim][0];
  assign victim_safe = entry_owed[victim] > 7'd3
                    || !(hit[0][victim] || hit[1][victim] || hit[2][victim] || hit[3][victim]);
  assign evict = !create_held && open_soon && entry_live[victim] && victim_safe
              && write_open[victim_bank] && !(release_done && done_bank == victim_bank);

  // Release arbiter: bank releases first, then a finished entry
  logic [1:0]  bank_release_valid;
  logic [1:0]  bank_release_fetched;
  logic [23:0] bank_release_word [2];
  logic [8:0]  bank_release_record [2];
  logic [1:0]  bank_release_grant;

  always_comb begin
    release_valid = (|bank_release_valid) | done_ok;
    bank_release_grant = '0;
    release_done = 1'b0;
    release_word = {entry_count[done_entry] + 4'd1, entry_first[done_entry]};
    return_record = entry_record[done_entry];
    if (bank_release_valid[0]) begin
      bank_release_grant[0] = release_ready;
      release_word = bank_release_word[0];
      return_record = bank_release_record[0];
    end else if (bank_release_valid[1]) begin
      bank_release_grant[1] = release_ready;
      release_word = bank_release_word[1];
      return_record = bank_release_record[1];
    end else begin
      release_done = done_ok & release_ready;
    end
  end

  assign return_valid = release_valid & release_ready;

  // Parking. A release that the free queue cannot take now does not hold its
  // bank or its entry: the record, which already holds the frame's first cell
  // and count, is marked parked instead. One release is parked a cycle, a
  // bank release first. A fetched release that is not taken stays parked.
  logic [511:0] parked;
  logic [1:0]   bank_release_park;
  logic         park_done;
  logic         park_valid;
  logic [8:0]   park_record;
  logic         unpark;

  always_comb begin
    bank_release_park = '0;
    park_done = 1'b0;
    park_record = entry_record[done_entry];
    if (bank_release_valid[0] && !bank_release_grant[0] && !bank_release_fetched[0]) begin
      bank_release_park[0] = 1'b1;
      park_record = bank_release_record[0];
    end else if (bank_release_valid[1] && !bank_release_grant[1] && !bank_release_fetched[1]) begin
      bank_release_park[1] = 1'b1;
      park_record = bank_release_record[1];
    end else begin
      park_done = done_any && !release_done;
    end
  end

  assign park_valid = (|bank_release_park) || park_done;
  assign unpark = |(bank_release_grant & bank_release_fetched);

  // Parked records are found by a pointer that walks round them while any
  // is parked, and read back from their bank when the free queue has room
  logic [8:0] park_index;
  logic [8:0] park_next;
  logic       park_hit;
  logic       fetch_request;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      park_index <= '0;
      park_next <= 9'd1;
      park_hit <= 1'b0;
    end else if (unpark || (!park_hit && |parked)) begin
      park_index <= park_next;
      park_next <= park_next + 1'b1;
      park_hit <= parked[park_next];
    end
  end

  assign fetch_request = park_hit & release_ready & !bank_release_valid[park_index[0]];

  for (genvar g = 0; g < 8; g++) begin : g_parked
    logic        touch;
    logic [63:0] group_d;

    assign touch = init
                 || (park_valid && park_record[8:6] == 3'(g))
                 || (unpark && park_index[8:6] == 3'(g));

    always_comb begin
      for (int b = 0; b < 64; b++) begin
        group_d[b] = !init
                   && ((parked[64*g+b] && !(unpark && park_index == 9'(64*g+b)))
                       || (park_valid && park_record == 9'(64*g+b)));
      end
    end

    mfa_gated_register #(.WIDTH(64)) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(touch),
      .d(group_d),
      .q(parked[64*g +: 64])
    );
  end

  // Entry updates
  for (genvar i = 0; i < IN_PROGRESS; i++) begin : g_entry
    logic create;

    assign create = open_valid && create_held && create_entry == ENTRY_BITS'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_live[i] <= 1'b0;
        entry_done[i] <= 1'b0;
        entry_owed[i] <= '0;
      end else if (create) begin
        entry_live[i] <= 1'b1;
        entry_owed[i] <= open_owed;
      end else if (evict && victim == ENTRY_BITS'(i)) begin
        entry_live[i] <= 1'b0;
      end else if ((release_done || park_done) && done_entry == ENTRY_BITS'(i)) begin
        entry_done[i] <= 1'b0;
      end else if (entry_live[i]) begin
        entry_owed[i] <= owed_next[i];
        if (owed_next[i] == 7'd0) begin
          entry_live[i] <= 1'b0;
          entry_done[i] <= 1'b1;
        end
      end
    end

    mfa_gated_register #(.WIDTH(32)) u_frame (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(create),
      .d({open_record, open_first, open_count}),
      .q({entry_record[i], entry_first[i], entry_count[i]})
    );
  end

  // Record banks
  logic [1:0] bank_idle;
  logic [1:0] queue_space;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        write_push;
    logic [41:0] write_in;
    logic        write_valid;
    logic        write_pop;
    logic [41:0] write_out;
    logic        update_valid;
    logic        update_pop;
    logic [10:0] update_out;
    logic [2:0]  update_count;
    logic        issue;
    logic        fetch;
    logic        fetch_phase;
    logic        write_phase;
    logic        write_update;
    logic [7:0]  flight_addr;
    logic [2:0]  flight_delta;
    logic [6:0]  owed_sum;
    logic        finished;
    logic [33:0] update_word;
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [33:0] ram_wdata;
    logic [33:0] ram_rdata;

    // Writes at close, at release of a finished entry and at write-back
    always_comb begin
      write_push = 1'b1;
      if (open_valid && open_record[0] == 1'(b)) begin
        write_in = {open_record[8:1], 2'b00, create_held, 1'b1, open_owed, open_count, open_first};
      end else if (release_done && done_bank == 1'(b)) begin
        write_in = {entry_record[done_entry][8:1], 2'b00, 1'b0, 1'b0, 7'd0, entry_count[done_entry],
                    entry_first[done_entry]};
      end else begin
        write_push = evict && victim_bank == 1'(b);
        write_in = {entry_record[victim][8:1], 2'b00, 1'b0, 1'b1, owed_next[victim], entry_count[victim],
                    entry_first[victim]};
      end
    end

    // Its in_ready is not needed, see the room limit above.
    /* verilator lint_off PINCONNECTEMPTY */
    mfa_fifo #(.WIDTH(42), .DEPTH(4)) u_write_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(write_push),
      .in_ready(),
      .in_data(write_in),
      .out_valid(write_valid),
      .out_ready(write_pop),
      .out_data(write_out),
      .count(write_count[b])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mfa_fifo #(.WIDTH(11), .DEPTH(4)) u_update_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(queue_push[b]),
      .in_ready(queue_ready[b]),
      .in_data({queue_addr[b], queue_delta[b]}),
      .out_valid(update_valid),
      .out_ready(update_pop),
      .out_data(update_out),
      .count(update_count)
    );

    assign queue_space[b] = update_count <= 3'd2;
    assign queue_low[b] = update_count <= 3'd1;

    // Bank order: the write of a read-modify-write, queued writes, then reads.
    // A record is only read once every write queued before has been done.
    // BIST holds both queues through the next-state logic alone; the port
    // signals below come from registers and carry no test gate.
    assign write_pop = write_valid & !write_update & !bist_active;
    assign issue = update_valid & !write_valid & !write_update & !bank_release_valid[b];
    assign update_pop = issue & !bist_active;

    // A parked record is read only when the bank has nothing else to do, so
    // every write queued before it has been done
    assign fetch = fetch_request && park_index[0] == 1'(b) && !fetch_phase
                && !update_valid && !write_valid && !write_update;

    // write_update selects the update as write data and is set a cycle ahead.
    // BIST sets it with a zero delta, so the update then writes the read data
    // unchanged, and the pattern from the wrapper's read-data gate reaches the
    // write pins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_phase <= 1'b0;
        write_update <= 1'b0;
        fetch_phase <= 1'b0;
        flight_addr <= '0;
        flight_delta <= '0;
      end else begin
        write_phase <= update_pop;
        fetch_phase <= fetch & !bist_active;
        write_update <= update_pop | bist_active;
        if (bist_active) begin
          flight_delta <= '0;
        end else if (update_pop) begin
          flight_addr <= update_out[10:3];
          flight_delta <= update_out[2:0];
        end
      end
    end

    // The release is found by comparing the old count with the negated
    // delta, which keeps the adder off the release registers. A record read
    // for an update is allocated and not held, so the update keeps those bits.
    assign owed_sum = ram_rdata[OWED_LSB +: 7] + {{4{flight_delta[2]}}, flight_delta};
    assign finished = flight_delta != 3'd0
                   && ram_rdata[OWED_LSB +: 7] == 7'(-{{4{flight_delta[2]}}, flight_delta});
    assign update_word = {ram_rdata[33:31], ram_rdata[30] & !finished, owed_sum, ram_rdata[22:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_release_valid[b] <= 1'b0;
        bank_release_fetched[b] <= 1'b0;
        bank_release_word[b] <= '0;
        bank_release_record[b] <= '0;
      end else if ((write_phase && finished) || fetch_phase) begin
        bank_release_valid[b] <= 1'b1;
        bank_release_fetched[b] <= fetch_phase;
        bank_release_word[b] <= {{1'b0, ram_rdata[22:20]} + 4'd1, ram_rdata[19:0]};
        bank_release_record[b] <= fetch_phase ? park_index : {flight_addr, 1'(b)};
      end else if (bank_release_grant[b] || bank_release_park[b] || bank_release_fetched[b]) begin
        bank_release_valid[b] <= 1'b0;
      end
    end

    always_comb begin
      if (write_phase) begin
        ram_addr = flight_addr;
      end else if (write_valid) begin
        ram_addr = write_out[41:34];
      end else if (update_valid) begin
        ram_addr = update_out[10:3];
      end else begin
        ram_addr = park_index[8:1];
      end
    end

    assign ram_ce = write_phase || write_valid || issue || fetch;
    assign ram_we = write_phase || write_valid;
    assign ram_wdata = write_update ? update_word : write_out[33:0];

    mfa_sram #(.WIDTH(34)) u_bank (
      .clk(clk),
      .func_ce(ram_ce),
      .func_we(ram_we),
      .func_addr(ram_addr),
      .func_wdata(ram_wdata),
      .func_rdata(ram_rdata),
      .bist_active(bist_active),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[b]),
      .scan_mode(scan_mode),
      .scan_en(scan_en)
    );

    assign bank_idle[b] = !write_valid && !update_valid && !write_phase && !fetch_phase && !bank_release_valid[b];
  end

  assign event_room = queue_space[0] & queue_space[1];
  assign idle = !(|used) && (&bank_idle);

endmodule
