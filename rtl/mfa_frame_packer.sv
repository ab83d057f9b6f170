// Frame packer. The partial frames of up to OPEN_FRAMES queues live in slot
// registers, found by comparing queue indexes; every other queue's frame lives
// in the residue and queue-state words. Stage one picks an arrival or a
// background visit (sweep or debug read), looks its queue up in the slots and,
// on a miss, reads the queue's words. Stage two merges the cell or the visit
// into the slot or the read data, writes a displaced slot back, and sends
// closing frames and empty cells on to the hand-off.
module mfa_frame_packer #(
  parameter int OPEN_FRAMES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         arr_valid,
  output logic         arr_ready,
  input  logic [7:0]   arr_queue,
  input  logic [63:0]  arr_fanout,
  input  logic [19:0]  arr_cell,
  input  logic [2:0]   arr_class,

  input  logic         debug_request,
  input  logic [7:0]   debug_queue,
  output logic         debug_taken,
  input  logic         sweep_request,
  input  logic [7:0]   sweep_queue,
  output logic         sweep_taken,

  input  logic [1:0]   cfg_idle_limit,
  input  logic         cfg_drain,

  output logic         write_cycle,
  output logic         read_cycle,
  output logic         read_valid,
  output logic [7:0]   read_queue,
  output logic         write_valid,
  output logic         write_residue,
  output logic [7:0]   write_queue,
  output logic [63:0]  write_residue_data,
  output logic [31:0]  write_state_data,
  input  logic [63:0]  residue_rdata,
  input  logic [31:0]  state_rdata,

  output logic         close_valid,
  input  logic         close_ready,
  output logic [63:0]  close_fanout,
  output logic [19:0]  close_first,
  output logic [3:0]   close_count,
  output logic [2:0]   close_class,
  output logic [7:0]   close_queue,
  output logic [3:0]   close_sequence,

  output logic         empty_valid,
  input  logic         empty_ready,
  output logic [19:0]  empty_cell,

  output logic         debug_valid,
  output logic [31:0]  debug_state,
  output logic [63:0]  debug_residue,

  output logic         idle
);

  localparam int SLOT_BITS = (OPEN_FRAMES > 1) ? $clog2(OPEN_FRAMES) : 1;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(OPEN_FRAMES - 1);

  // Slot registers
  logic               slot_valid  [OPEN_FRAMES];
  logic [7:0]         slot_queue  [OPEN_FRAMES];
  logic [63:0]        slot_fanout [OPEN_FRAMES];
  logic [19:0]        slot_first  [OPEN_FRAMES];
  logic [2:0]         slot_count  [OPEN_FRAMES];
  logic [2:0]         slot_class  [OPEN_FRAMES];
  logic [3:0]         slot_seq    [OPEN_FRAMES];
  logic [1:0]         slot_age    [OPEN_FRAMES];

  // Stage two registers
  logic                   s2_valid;
  logic                   s2_arrival;
  logic                   s2_sweep;
  logic                   s2_debug;
  logic                   s2_sram;
  logic                   s2_fill;
  logic                   s2_suppress;
  logic [OPEN_FRAMES-1:0] s2_slot;
  logic [7:0]             s2_queue;
  logic [63:0]            s2_fanout;
  logic [19:0]            s2_cell;
  logic [2:0]             s2_class;
  logic                   s2_empty;

  // Close queue and empty register
  logic       close_push;
  logic       close_in_ready;
  logic       close_pop;
  logic [1:0] close_held;
  logic       empty_set;
  logic       empty_held;
  logic [1:0] empty_ahead;

  // ---------------------------------------------------------------------
  // Stage one
  // ---------------------------------------------------------------------

  // Operation choice, from registers alone. Background visits are a debug
  // read, or else a sweep visit.
  logic       bg_turn;
  logic       bg_valid;
  logic       pick_bg;
  logic       pick_debug;
  logic       pick_sweep;
  logic       pick_valid;
  logic [7:0] bg_queue;

  assign bg_valid = debug_request | sweep_request;
  assign pick_bg = bg_valid & (bg_turn | ~arr_valid);
  assign pick_debug = pick_bg & debug_request;
  assign pick_sweep = pick_bg & ~debug_request;
  assign pick_valid = bg_valid | arr_valid;
  assign bg_queue = debug_request ? debug_queue : sweep_queue;

  // Slot lookup of every candidate, so that the choice comes after the
  // compare. While stage two fills a slot, that slot answers for its new
  // queue and no longer for the displaced one, whose write-back is in flight.
  logic                   arr_same_as_s2;
  logic                   debug_same_as_s2;
  logic                   sweep_same_as_s2;
  logic [OPEN_FRAMES-1:0] arr_match;
  logic [OPEN_FRAMES-1:0] debug_match;
  logic [OPEN_FRAMES-1:0] sweep_match;
  logic [OPEN_FRAMES-1:0] match;
  logic                   arr_hit;
  logic                   debug_hit;
  logic                   sweep_hit;
  logic                   hit;

  assign arr_same_as_s2 = s2_valid & (arr_queue == s2_queue);
  assign debug_same_as_s2 = s2_valid & (debug_queue == s2_queue);
  assign sweep_same_as_s2 = s2_valid & (sweep_queue == s2_queue);

  always_comb begin
    for (int i = 0; i < OPEN_FRAMES; i++) begin
      if (s2_valid && s2_fill && s2_slot[i]) begin
        arr_match[i] = arr_same_as_s2;
        debug_match[i] = debug_same_as_s2;
        sweep_match[i] = sweep_same_as_s2;
      end else begin
        arr_match[i] = slot_valid[i] & (slot_queue[i] == arr_queue);
        debug_match[i] = slot_valid[i] & (slot_queue[i] == debug_queue);
        sweep_match[i] = slot_valid[i] & (slot_queue[i] == sweep_queue);
      end
    end
  end

  assign arr_hit = |arr_match;
  assign debug_hit = |debug_match;
  assign sweep_hit = |sweep_match;

  always_comb begin
    if (pick_debug) begin
      hit = debug_hit;
      match = debug_match;
    end else if (pick_sweep) begin
      hit = sweep_hit;
      match = sweep_match;
    end else begin
      hit = arr_hit;
      match = arr_match;
    end
  end

  // Victim: a free slot, else one with no partial frame, else round robin
  logic [SLOT_BITS-1:0]   round_robin;
  logic [OPEN_FRAMES-1:0] free_slots;
  logic [OPEN_FRAMES-1:0] quiet_slots;
  logic [OPEN_FRAMES-1:0] victim;

  always_comb begin
    for (int i = 0; i < OPEN_FRAMES; i++) begin
      free_slots[i] = ~slot_valid[i];
      quiet_slots[i] = slot_count[i] == 3'd0;
    end
  end

  always_comb begin
    victim = '0;
    if (|free_slots) begin
      for (int i = OPEN_FRAMES - 1; i >= 0; i--) begin
        if (free_slots[i]) begin
          victim = OPEN_FRAMES'(1) << i;
        end
      end
    end else if (|quiet_slots) begin
      for (int i = OPEN_FRAMES - 1; i >= 0; i--) begin
        if (quiet_slots[i]) begin
          victim = OPEN_FRAMES'(1) << i;
        end
      end
    end else begin
      victim = OPEN_FRAMES'(1) << round_robin;
    end
  end

  // Resources. The SRAM port is taken in stage two by a write-back or a
  // sweep write. Every arrival and sweep visit may close a frame, so one is
  // only issued while the close queue is sure to have room for it.
  logic port_free;
  logic close_room;
  logic empty_room;
  logic arr_empty;
  logic arr_ok;
  logic debug_ok;
  logic sweep_ok;
  logic issue;

  assign port_free = ~(s2_valid & (s2_fill | (s2_sweep & s2_sram)));
  assign close_room = (close_held == 2'd0) | (close_in_ready & ~(s2_valid & ~s2_debug));
  assign empty_room = ~empty_held & ~(s2_valid & s2_arrival & s2_empty);
  assign arr_empty = arr_fanout == 64'd0;

  assign arr_ok = (arr_hit | port_free) & close_room & (~arr_empty | empty_room);
  assign debug_ok = debug_hit | port_free;
  assign sweep_ok = (sweep_hit | port_free) & close_room;

  always_comb begin
    if (pick_debug) begin
      issue = debug_ok;
    end else if (pick_sweep) begin
      issue = sweep_ok;
    end else begin
      issue = arr_valid & arr_ok;
    end
  end

  assign arr_ready = issue & ~pick_bg;
  assign debug_taken = issue & pick_debug;
  assign sweep_taken = issue & pick_sweep;
  assign read_valid = issue & ~hit;

  // Port plan for the SRAM scheduler, from registers alone: stage two holds
  // the port, else stage one may read the queue it picked.
  assign write_cycle = ~port_free;
  assign read_cycle = pick_valid & port_free;
  assign read_queue = pick_bg ? bg_queue : arr_queue;

  // Turn and round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg_turn <= 1'b0;
      round_robin <= '0;
    end else begin
      if (debug_taken || sweep_taken) begin
        bg_turn <= 1'b0;
      end else if (bg_valid && !pick_bg) begin
        bg_turn <= 1'b1;
      end

      if (arr_ready && !hit && !(|free_slots) && !(|quiet_slots)) begin
        round_robin <= (round_robin == LAST_SLOT) ? '0 : round_robin + 1'b1;
      end
    end
  end

  // Stage two load. Only s2_valid depends on the issue; the other fields are
  // loaded with the picked operation and used only when s2_valid is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_arrival <= 1'b0;
      s2_sweep <= 1'b0;
      s2_debug <= 1'b0;
      s2_sram <= 1'b0;
      s2_fill <= 1'b0;
      s2_suppress <= 1'b0;
      s2_slot <= '0;
      s2_queue <= '0;
    end else begin
      s2_valid <= issue;
      if (pick_valid) begin
        s2_arrival <= ~pick_bg;
        s2_sweep <= pick_sweep;
        s2_debug <= pick_debug;
        s2_sram <= ~hit;
        s2_fill <= ~hit & ~pick_bg;
        s2_suppress <= sweep_same_as_s2 & s2_arrival;
        s2_slot <= hit ? match : victim;
        s2_queue <= read_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_fanout <= '0;
      s2_cell <= '0;
      s2_class <= '0;
      s2_empty <= 1'b0;
    end else if (arr_valid && !pick_bg) begin
      s2_fanout <= arr_fanout;
      s2_cell <= arr_cell;
      s2_class <= arr_class;
      s2_empty <= arr_empty;
    end
  end

  // ---------------------------------------------------------------------
  // Stage two
  // ---------------------------------------------------------------------

  // Slot read
  logic        held_valid;
  logic [7:0]  held_queue;
  logic [63:0] held_fanout;
  logic [19:0] held_first;
  logic [2:0]  held_count;
  logic [2:0]  held_class;
  logic [3:0]  held_seq;
  logic [1:0]  held_age;

  always_comb begin
    held_valid = 1'b0;
    held_queue = '0;
    held_fanout = '0;
    held_first = '0;
    held_count = '0;
    held_class = '0;
    held_seq = '0;
    held_age = '0;
    for (int i = 0; i < OPEN_FRAMES; i++) begin
      if (s2_slot[i]) begin
        held_valid = held_valid | slot_valid[i];
        held_queue = held_queue | slot_queue[i];
        held_fanout = held_fanout | slot_fanout[i];
        held_first = held_first | slot_first[i];
        held_count = held_count | slot_count[i];
        held_class = held_class | slot_class[i];
        held_seq = held_seq | slot_seq[i];
        held_age = held_age | slot_age[i];
      end
    end
  end

  // Frame before the operation, from the slot or the SRAM
  logic [63:0] src_fanout;
  logic [19:0] src_first;
  logic [2:0]  src_count;
  logic [2:0]  src_class;
  logic [3:0]  src_seq;
  logic [1:0]  src_age;
  logic        src_active;

  always_comb begin
    if (s2_sram) begin
      src_fanout = residue_rdata;
      src_first = state_rdata[19:0];
      src_count = state_rdata[22:20];
      src_class = state_rdata[25:23];
      src_seq = state_rdata[29:26];
      src_age = state_rdata[31:30];
    end else begin
      src_fanout = held_fanout;
      src_first = held_first;
      src_count = held_count;
      src_class = held_class;
      src_seq = held_seq;
      src_age = held_age;
    end
  end

  assign src_active = src_count != 3'd0;

  // Arrival merge
  logic same_set;
  logic append;
  logic full;
  logic arrival_close;

  assign same_set = (src_fanout == s2_fanout) & (src_class == s2_class);
  assign append = s2_arrival & src_active & same_set & ~s2_empty;
  assign full = append & (src_count == 3'd7);
  assign arrival_close = (src_active & ~append) | full;

  // Sweep visit
  logic [1:0] age_step;
  logic       sweep_age;
  logic       sweep_close;

  assign age_step = (src_age == 2'd3) ? 2'd3 : src_age + 2'd1;
  assign sweep_age = src_active & ~s2_suppress;
  assign sweep_close = sweep_age & (cfg_drain | ((cfg_idle_limit != 2'd0) & (age_step >= cfg_idle_limit)));

  // New state of the queue
  logic        close;
  logic [2:0]  new_count;
  logic [19:0] new_first;
  logic [63:0] new_fanout;
  logic [2:0]  new_class;
  logic [3:0]  new_seq;
  logic [1:0]  new_age;

  always_comb begin
    close = 1'b0;
    new_count = src_count;
    new_first = src_first;
    new_fanout = src_fanout;
    new_class = src_class;
    new_age = src_age;
    if (s2_arrival) begin
      close = arrival_close;
      new_fanout = s2_fanout;
      new_class = s2_class;
      new_age = 2'd0;
      if (s2_empty || full) begin
        new_count = 3'd0;
      end else if (append) begin
        new_count = src_count + 3'd1;
      end else begin
        new_count = 3'd1;
        new_first = s2_cell;
      end
    end else if (s2_sweep) begin
      close = sweep_close;
      if (sweep_close) begin
        new_count = 3'd0;
        new_age = 2'd0;
      end else if (sweep_age) begin
        new_age = age_step;
      end
    end
    new_seq = src_seq + {3'd0, close};
  end

  // Slot write, with the gate also open in reset so the slots clear
  logic slot_update;

  assign slot_update = s2_valid & (s2_arrival | (s2_sweep & ~s2_sram & ~s2_suppress));

  for (genvar i = 0; i < OPEN_FRAMES; i++) begin : g_slot
    logic        write;
    logic        slot_clk;
    logic        valid_q;
    logic [7:0]  queue_q;
    logic [63:0] fanout_q;
    logic [19:0] first_q;
    logic [2:0]  count_q;
    logic [2:0]  class_q;
    logic [3:0]  seq_q;
    logic [1:0]  age_q;

    assign write = (slot_update & s2_slot[i]) | ~rst_n;

    mfa_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        queue_q <= '0;
        fanout_q <= '0;
        first_q <= '0;
        count_q <= '0;
        class_q <= '0;
        seq_q <= '0;
        age_q <= '0;
      end else begin
        valid_q <= 1'b1;
        queue_q <= s2_queue;
        fanout_q <= new_fanout;
        first_q <= new_first;
        count_q <= new_count;
        class_q <= new_class;
        seq_q <= new_seq;
        age_q <= new_age;
      end
    end

    assign slot_valid[i] = valid_q;
    assign slot_queue[i] = queue_q;
    assign slot_fanout[i] = fanout_q;
    assign slot_first[i] = first_q;
    assign slot_count[i] = count_q;
    assign slot_class[i] = class_q;
    assign slot_seq[i] = seq_q;
    assign slot_age[i] = age_q;
  end

  // Sweep write of a queue-state word. It is worked out again from the read
  // data alone, which keeps the SRAM read-to-write loop short.
  logic       rmw_active;
  logic [1:0] rmw_age;
  logic       rmw_close;

  assign rmw_active = state_rdata[22:20] != 3'd0;
  assign rmw_age = (state_rdata[31:30] == 2'd3) ? 2'd3 : state_rdata[31:30] + 2'd1;
  assign rmw_close = cfg_drain | ((cfg_idle_limit != 2'd0) & (rmw_age >= cfg_idle_limit));

  // SRAM write: the displaced slot, or the swept word. A swept word with no
  // partial frame is written back unchanged. The write enables then come from
  // registers alone, and no path runs from the read data, through its test
  // gate, to a test mux on the enables.
  assign write_valid = s2_valid & ((s2_fill & held_valid) | (s2_sweep & s2_sram));
  assign write_residue = s2_fill;
  assign write_queue = s2_fill ? held_queue : s2_queue;
  assign write_residue_data = held_fanout;

  always_comb begin
    if (s2_fill) begin
      write_state_data = {held_age, held_seq, held_class, held_count, held_first};
    end else if (!rmw_active) begin
      write_state_data = state_rdata;
    end else if (rmw_close) begin
      write_state_data = {2'd0, state_rdata[29:26] + 4'd1, state_rdata[25:23], 3'd0, state_rdata[19:0]};
    end else begin
      write_state_data = {rmw_age, state_rdata[29:0]};
    end
  end

  // Debug answer
  assign debug_valid = s2_valid & s2_debug;
  assign debug_state = {src_age, src_seq, src_class, src_count, src_first};
  assign debug_residue = src_fanout;

  // ---------------------------------------------------------------------
  // Outputs to the hand-off
  // ---------------------------------------------------------------------

  // Close queue
  logic [3:0]   push_count;
  logic [102:0] push_data;
  logic [102:0] close_data;

  assign close_push = s2_valid & close;
  assign push_count = full ? 4'd8 : {1'b0, src_count};
  assign push_data = {s2_queue, src_seq, src_class, push_count, src_first, src_fanout};

  mfa_fifo #(
    .WIDTH(103),
    .DEPTH(2)
  ) u_close_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(close_push),
    .in_ready(close_in_ready),
    .in_data(push_data),
    .out_valid(close_valid),
    .out_ready(close_ready),
    .out_data(close_data),
    .count(close_held)
  );

  assign close_pop = close_valid & close_ready;
  assign {close_queue, close_sequence, close_class, close_count, close_first, close_fanout} = close_data;

  // Empty cell. It waits until every close queued ahead of it has been taken,
  // so the partial frame of its queue reaches the hand-off first.
  logic [1:0] ahead_now;

  assign empty_set = s2_valid & s2_arrival & s2_empty;
  assign ahead_now = close_held + {1'b0, close_push} - {1'b0, close_pop};
  assign empty_valid = empty_held & (empty_ahead == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_held <= 1'b0;
      empty_ahead <= '0;
      empty_cell <= '0;
    end else begin
      if (empty_set) begin
        empty_held <= 1'b1;
        empty_ahead <= ahead_now;
        empty_cell <= s2_cell;
      end else begin
        if (empty_valid && empty_ready) begin
          empty_held <= 1'b0;
        end
        if (close_pop && empty_ahead != 2'd0) begin
          empty_ahead <= empty_ahead - 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Partial frame count
  // ---------------------------------------------------------------------

  // Queues whose count is not zero, in the slots or the SRAM. The step is
  // registered to keep the adder off the merge path.
  logic       partial_up;
  logic       partial_down;
  logic [8:0] partial_queues;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_up <= 1'b0;
      partial_down <= 1'b0;
      partial_queues <= '0;
    end else begin
      partial_up <= s2_valid & ~src_active & (new_count != 3'd0);
      partial_down <= s2_valid & src_active & (new_count == 3'd0);
      if (partial_up) begin
        partial_queues <= partial_queues + 9'd1;
      end else if (partial_down) begin
        partial_queues <= partial_queues - 9'd1;
      end
    end
  end

  // Sweep visits and debug reads in stage two do not count as work: with no
  // partial frame left they change nothing, and the sweep never stops.
  assign idle = (partial_queues == 9'd0) & ~partial_up & ~partial_down & ~(s2_valid & s2_arrival) & (close_held == 2'd0) & ~empty_held;

endmodule
