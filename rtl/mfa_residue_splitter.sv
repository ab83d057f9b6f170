// Residue splitter. At close a frame's fanout is split by the eligibility
// vector into its multicast set, which waits as a frame descriptor in one of
// FRAME_SLOTS slots, and its copy set, which waits in one of COPY_SETS entries
// and is expanded into one ordinary copy a cycle. Every cycle the waiting
// descriptors are ANDed with the vector; lost destinations collect in the
// slot and leave as shrink copies, one a cycle, oldest slot first. The hand-off
// count of each frame is summed over two stages and handed to the
// reference-count engine.
module mfa_residue_splitter #(
  parameter int FRAME_SLOTS = 4,
  parameter int COPY_SETS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [2:0]    slice_id,
  input  logic          elig_valid,
  input  logic [63:0]   elig_vector,

  // Closing frames
  input  logic          close_valid,
  output logic          close_ready,
  input  logic [63:0]   close_fanout,
  input  logic [19:0]   close_first,
  input  logic [3:0]    close_count,
  input  logic [2:0]    close_class,
  input  logic [7:0]    close_queue,
  input  logic [3:0]    close_sequence,

  // Record allocation and room in the reference-count engine
  input  logic          record_valid,
  input  logic [8:0]    record_index,
  output logic          record_take,
  input  logic          write_room,
  input  logic          event_room,

  // New frame for the in-progress set
  output logic          open_valid,
  output logic          open_soon,
  output logic [8:0]    open_record,
  output logic [6:0]    open_owed,
  output logic [19:0]   open_first,
  output logic [2:0]    open_count,

  // One more hand-off owed for a shrink copy just made
  output logic          shrink_event_valid,
  output logic [8:0]    shrink_event_record,

  // Ordinary copies
  output logic          copy_valid,
  input  logic          copy_ready,
  output logic [47:0]   copy_word,
  output logic [8:0]    copy_record,

  // Shrink copies
  output logic          shrink_valid,
  input  logic          shrink_ready,
  output logic [47:0]   shrink_word,
  output logic [8:0]    shrink_record,

  // Frame descriptors, oldest first
  output logic          frame_valid,
  input  logic          frame_ready,
  output logic [105:0]  frame_word,
  output logic [8:0]    frame_record
);

  localparam int SLOT_BITS = (FRAME_SLOTS > 1) ? $clog2(FRAME_SLOTS) : 1;
  localparam int SET_BITS = (COPY_SETS > 1) ? $clog2(COPY_SETS) : 1;
  localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(FRAME_SLOTS - 1);
  localparam logic [SET_BITS-1:0] SET_LAST = SET_BITS'(COPY_SETS - 1);

  // Frame information kept with every slot and copy set
  localparam int FIRST_LSB = 0;
  localparam int COUNT_LSB = 20;
  localparam int CLASS_LSB = 24;
  localparam int QUEUE_LSB = 27;
  localparam int SEQUENCE_LSB = 35;
  localparam int RECORD_LSB = 39;
  localparam int INFO_WIDTH = 48;

  // Bit b is set when some bit below b is set
  function automatic logic [63:0] lower_any(input logic [62:0] bits);
    logic [63:0] prefix;
    prefix = {bits, 1'b0};
    for (int step = 1; step < 64; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  // Index of the lowest set bit, found byte by byte to keep it shallow
  function automatic logic [5:0] lowest(input logic [63:0] bits);
    logic [7:0] byte_any;
    logic [2:0] byte_index [8];
    logic [2:0] first_byte;
    for (int g = 0; g < 8; g++) begin
      byte_any[g] = |bits[8*g +: 8];
      byte_index[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g+b]) begin
          byte_index[g] = 3'(b);
        end
      end
    end
    first_byte = '0;
    for (int g = 7; g >= 0; g--) begin
      if (byte_any[g]) begin
        first_byte = 3'(g);
      end
    end
    return {first_byte, byte_index[first_byte]};
  endfunction

  // Ones in 16 bits, as an adder tree
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  function automatic logic [47:0] copy_of(input logic [RECORD_LSB-1:0] info, input logic [2:0] slice,
                                           input logic [5:0] destination);
    return {info[SEQUENCE_LSB +: 4], info[QUEUE_LSB +: 8], slice, info[CLASS_LSB +: 3],
            info[COUNT_LSB +: 4], info[FIRST_LSB +: 20], destination};
  endfunction

  // Close. We leave this cycle's departures out of the room flags, which
  // keeps the flags off the copy and shrink logic at the cost of one slot in
  // back-to-back closes.
  logic                  close_fire;
  logic                  slot_room;
  logic                  set_room;
  logic [INFO_WIDTH-1:0] close_info;

  logic close_copies;

  // A close without copies needs no copy set, so a multicast frame does not
  // wait behind other frames' copies, where it would miss a shrink.
  assign close_copies = |(close_fanout & ~elig_vector);
  assign close_ready = elig_valid & record_valid & write_room & slot_room & (set_room | ~close_copies);
  assign close_fire = close_valid & close_ready;
  assign record_take = close_fire;
  assign close_info = {record_index, close_sequence, close_queue, close_class, close_count, close_first};

  // First stage: split by the vector at close
  logic                  s1_valid;
  logic [63:0]           s1_multicast;
  logic [63:0]           s1_copies;
  logic [INFO_WIDTH-1:0] s1_info;
  logic                  s1_frame;
  logic                  s1_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= close_fire;
    end
  end

  mfa_gated_register #(.WIDTH(128 + INFO_WIDTH)) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(close_fire),
    .d({close_fanout & elig_vector, close_fanout & ~elig_vector, close_info}),
    .q({s1_multicast, s1_copies, s1_info})
  );

  assign s1_frame = s1_valid & (|s1_multicast);
  assign s1_set = s1_valid & (|s1_copies);

  // Second stage: copies counted in quarters
  logic        s2_valid;
  logic [19:0] s2_quarters;
  logic        s2_multicast;
  logic [8:0]  s2_record;
  logic [19:0] s2_first;
  logic [2:0]  s2_count;
  logic [19:0] s1_quarters;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign s1_quarters[5*q +: 5] = count16(s1_copies[16*q +: 16]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  mfa_gated_register #(.WIDTH(53)) u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(s1_valid),
    .d({s1_quarters, |s1_multicast, s1_info[RECORD_LSB +: 9], s1_info[FIRST_LSB +: 20],
        s1_info[COUNT_LSB +: 3] - 3'd1}),
    .q({s2_quarters, s2_multicast, s2_record, s2_first, s2_count})
  );

  // Owed: the descriptor, if any, and one per copy
  assign open_valid = s2_valid;
  assign open_soon = s1_valid | s2_valid;
  assign open_record = s2_record;
  assign open_first = s2_first;
  assign open_count = s2_count;
  assign open_owed = 7'(s2_quarters[4:0]) + 7'(s2_quarters[9:5]) + 7'(s2_quarters[14:10])
                   + 7'(s2_quarters[19:15]) + 7'(s2_multicast);

  // Frame slots
  logic [FRAME_SLOTS-1:0] slot_valid;
  logic [FRAME_SLOTS-1:0] slot_desc;
  logic [63:0]            slot_multicast [FRAME_SLOTS];
  logic [63:0]            slot_lost [FRAME_SLOTS];
  logic [INFO_WIDTH-1:0]  slot_info [FRAME_SLOTS];
  logic [SLOT_BITS-1:0]   slot_head;
  logic [SLOT_BITS-1:0]   slot_tail;
  logic [SLOT_BITS:0]     slot_used;

  logic [63:0]            loss [FRAME_SLOTS];
  logic [FRAME_SLOTS-1:0] loss_any;
  logic [FRAME_SLOTS-1:0] keep_any;
  logic [FRAME_SLOTS-1:0] pending;
  logic [63:0]            lost_rest [FRAME_SLOTS];
  logic [FRAME_SLOTS-1:0] lost_several;
  logic [5:0]             lost_index [FRAME_SLOTS];

  for (genvar i = 0; i < FRAME_SLOTS; i++) begin : g_slot_scan
    logic [63:0] below;

    assign loss[i] = slot_desc[i] ? (slot_multicast[i] & ~elig_vector) : '0;
    assign loss_any[i] = |loss[i];
    assign keep_any[i] = |(slot_multicast[i] & elig_vector);
    assign pending[i] = |slot_lost[i];

    assign below = lower_any(slot_lost[i][62:0]);
    assign lost_rest[i] = slot_lost[i] & below;
    assign lost_several[i] = |lost_rest[i];
    assign lost_index[i] = lowest(slot_lost[i]);
  end

  // Shrink copies, oldest slot first
  logic [FRAME_SLOTS-1:0] shrink_pick;
  logic                   shrink_fire;
  logic [INFO_WIDTH-1:0]  shrink_info;
  logic [5:0]             shrink_index;
  logic                   shrink_owed;

  always_comb begin
    logic found;
    shrink_pick = '0;
    found = 1'b0;
    for (int n = 0; n < FRAME_SLOTS; n++) begin
      logic [SLOT_BITS-1:0] slot;
      slot = SLOT_BITS'((int'(slot_head) + n) % FRAME_SLOTS);
      if (!found && pending[slot]) begin
        shrink_pick[slot] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    shrink_info = '0;
    shrink_index = '0;
    shrink_owed = 1'b0;
    for (int i = 0; i < FRAME_SLOTS; i++) begin
      if (shrink_pick[i]) begin
        shrink_info = shrink_info | slot_info[i];
        shrink_index = shrink_index | lost_index[i];
        shrink_owed = shrink_owed | slot_desc[i] | lost_several[i];
      end
    end
  end

  assign shrink_valid = (|pending) & event_room;
  assign shrink_word = copy_of(shrink_info[RECORD_LSB-1:0], slice_id, shrink_index);
  assign shrink_record = shrink_info[RECORD_LSB +: 9];
  assign shrink_fire = shrink_valid & shrink_ready;

  // The last copy of a dropped descriptor takes over the descriptor's place in
  // the owed count, so we send no event for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shrink_event_valid <= 1'b0;
      shrink_event_record <= '0;
    end else begin
      shrink_event_valid <= shrink_fire & shrink_owed;
      shrink_event_record <= shrink_record;
    end
  end

  // Head of the frame queue
  logic frame_fire;
  logic slot_retire;
  logic slot_alloc;

  // A descriptor leaves only when none of its lost destinations still waits
  // for a copy. The owed count then never reaches zero while a lost
  // destination has neither its copy nor its descriptor.
  assign frame_valid = slot_valid[slot_head] & slot_desc[slot_head] & !pending[slot_head]
                     & !loss_any[slot_head];
  assign frame_word = {slot_info[slot_head][SEQUENCE_LSB +: 4], slot_info[slot_head][QUEUE_LSB +: 8],
                       slice_id, slot_info[slot_head][CLASS_LSB +: 3], slot_info[slot_head][COUNT_LSB +: 4],
                       slot_info[slot_head][FIRST_LSB +: 20], slot_multicast[slot_head]};
  assign frame_record = slot_info[slot_head][RECORD_LSB +: 9];
  assign frame_fire = frame_valid & frame_ready;
  assign slot_retire = slot_valid[slot_head] & !slot_desc[slot_head] & !pending[slot_head];
  assign slot_alloc = s1_frame;

  always_comb begin
    slot_used = '0;
    for (int i = 0; i < FRAME_SLOTS; i++) begin
      slot_used = slot_used + (SLOT_BITS + 1)'(slot_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_room <= 1'b0;
    end else begin
      if (frame_fire || slot_retire) begin
        slot_head <= (slot_head == SLOT_LAST) ? '0 : slot_head + 1'b1;
      end
      if (slot_alloc) begin
        slot_tail <= (slot_tail == SLOT_LAST) ? '0 : slot_tail + 1'b1;
      end
      slot_room <= (slot_used + (SLOT_BITS + 1)'(slot_alloc) + (SLOT_BITS + 1)'(close_fire))
                 < (SLOT_BITS + 1)'(FRAME_SLOTS);
    end
  end

  for (genvar i = 0; i < FRAME_SLOTS; i++) begin : g_slot
    logic alloc;
    logic serve;
    logic leave;
    logic [63:0] multicast_d;
    logic [63:0] lost_d;

    assign alloc = slot_alloc && slot_tail == SLOT_BITS'(i);
    assign serve = shrink_fire & shrink_pick[i];
    assign leave = (frame_fire || slot_retire) && slot_head == SLOT_BITS'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_desc[i] <= 1'b0;
      end else if (alloc) begin
        slot_valid[i] <= 1'b1;
        slot_desc[i] <= |(s1_multicast & elig_vector);
      end else begin
        if (leave) begin
          slot_valid[i] <= 1'b0;
        end
        slot_desc[i] <= slot_desc[i] & keep_any[i] & !leave;
      end
    end

    // Multicast and lost sets
    assign multicast_d = (alloc ? s1_multicast : slot_multicast[i]) & elig_vector;
    assign lost_d = alloc ? (s1_multicast & ~elig_vector)
                          : ((serve ? lost_rest[i] : slot_lost[i]) | loss[i]);

    mfa_gated_register #(.WIDTH(128)) u_sets (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(alloc | loss_any[i] | serve),
      .d({multicast_d, lost_d}),
      .q({slot_multicast[i], slot_lost[i]})
    );

    mfa_gated_register #(.WIDTH(INFO_WIDTH)) u_info (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(alloc),
      .d(s1_info),
      .q(slot_info[i])
    );
  end

  // Copy sets
  logic [COPY_SETS-1:0]  set_valid;
  logic [63:0]           set_copies [COPY_SETS];
  logic [INFO_WIDTH-1:0] set_info [COPY_SETS];
  logic [SET_BITS-1:0]   set_head;
  logic [SET_BITS-1:0]   set_tail;
  logic [SET_BITS:0]     set_used;
  logic [63:0]           work;
  logic [63:0]           work_below;
  logic [63:0]           work_rest;
  logic                  work_last;
  logic                  copy_fire;
  logic                  set_pop;

  assign work = set_copies[set_head];
  assign work_below = lower_any(work[62:0]);
  assign work_rest = work & work_below;
  assign work_last = !(|work_rest);

  assign copy_valid = set_valid[set_head];
  assign copy_word = copy_of(set_info[set_head][RECORD_LSB-1:0], slice_id, lowest(work));
  assign copy_record = set_info[set_head][RECORD_LSB +: 9];
  assign copy_fire = copy_valid & copy_ready;
  assign set_pop = copy_fire & work_last;

  always_comb begin
    set_used = '0;
    for (int i = 0; i < COPY_SETS; i++) begin
      set_used = set_used + (SET_BITS + 1)'(set_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_head <= '0;
      set_tail <= '0;
      set_room <= 1'b0;
    end else begin
      if (set_pop) begin
        set_head <= (set_head == SET_LAST) ? '0 : set_head + 1'b1;
      end
      if (s1_set) begin
        set_tail <= (set_tail == SET_LAST) ? '0 : set_tail + 1'b1;
      end
      set_room <= (set_used + (SET_BITS + 1)'(s1_set) + (SET_BITS + 1)'(close_fire))
                < (SET_BITS + 1)'(COPY_SETS);
    end
  end

  for (genvar i = 0; i < COPY_SETS; i++) begin : g_set
    logic alloc;
    logic serve;

    assign alloc = s1_set && set_tail == SET_BITS'(i);
    assign serve = copy_fire && set_head == SET_BITS'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_valid[i] <= 1'b0;
      end else if (alloc) begin
        set_valid[i] <= 1'b1;
      end else if (serve && work_last) begin
        set_valid[i] <= 1'b0;
      end
    end

    mfa_gated_register #(.WIDTH(64)) u_copies (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(alloc | serve),
      .d(alloc ? s1_copies : work_rest),
      .q(set_copies[i])
    );

    mfa_gated_register #(.WIDTH(INFO_WIDTH)) u_info (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(alloc),
      .d(s1_info),
      .q(set_info[i])
    );
  end

endmodule
