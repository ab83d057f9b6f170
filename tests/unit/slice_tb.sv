// Unit testbench of mfa_slice. Every accepted cell is kept in its queue's
// list; at the end of each run the frames seen on the ports must tile those
// lists, and every destination must get every cell exactly once.
// The bookkeeping uses blocking assignments in clocked blocks, initial values
// on variables that the monitors update, and int arguments for queue numbers.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
module slice_tb #(
  parameter int OPEN_FRAMES = 12
);

  localparam int SLICE = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Ports
  logic         arr_valid = 1'b0;
  logic         arr_ready;
  logic [94:0]  arr_data = '0;
  logic         elig_valid = 1'b0;
  logic [63:0]  elig_vector = '0;
  logic         copy0_valid;
  logic         copy0_ready = 1'b1;
  logic [47:0]  copy0_data;
  logic         copy1_valid;
  logic         copy1_ready = 1'b1;
  logic [47:0]  copy1_data;
  logic         frm_valid;
  logic         frm_ready = 1'b1;
  logic [127:0] frm_data;
  logic         free_valid;
  logic         free_ready = 1'b1;
  logic [23:0]  free_data;
  logic [7:0]   cfg_sweep_interval = '0;
  logic [1:0]   cfg_idle_limit = '0;
  logic         cfg_drain = 1'b0;
  logic         dbg_req_valid = 1'b0;
  logic [7:0]   dbg_req_queue = '0;
  logic         dbg_rsp_valid;
  logic [31:0]  dbg_rsp_state;
  logic [63:0]  dbg_rsp_residue;
  logic         dbg_idle;
  logic         dbg_init_busy;
  logic         bist_active = 1'b0;
  logic         bist_valid = 1'b0;
  logic         bist_write = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [1:0]   bist_pattern = '0;
  logic         bist_clear = 1'b0;
  logic [3:0]   bist_fail;
  logic [15:0]  scan_out;

  mfa_slice #(
    .OPEN_FRAMES(OPEN_FRAMES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(3'(SLICE)),
    .arr_valid(arr_valid),
    .arr_ready(arr_ready),
    .arr_data(arr_data),
    .elig_valid(elig_valid),
    .elig_vector(elig_vector),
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
    .cfg_sweep_interval(cfg_sweep_interval),
    .cfg_idle_limit(cfg_idle_limit),
    .cfg_drain(cfg_drain),
    .dbg_req_valid(dbg_req_valid),
    .dbg_req_queue(dbg_req_queue),
    .dbg_rsp_valid(dbg_rsp_valid),
    .dbg_rsp_state(dbg_rsp_state),
    .dbg_rsp_residue(dbg_rsp_residue),
    .dbg_idle(dbg_idle),
    .dbg_init_busy(dbg_init_busy),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------

  typedef struct {
    int          queue;
    logic [63:0] fanout;
    logic [2:0]  class_id;
    bit          empty;
    longint      flex;
    int          position;
  } cell_t;

  typedef struct {
    int          key;
    int          seq;
    int          count;
    int          class_id;
    logic [63:0] dests;
    bit          freed;
  } frame_t;

  int     errors = 0;
  longint cycle = 0;
  longint flex = 0;
  int     next_cell = 1;
  int     accepted = 0;
  int     frames_taken = 0;
  int     copies_taken = 0;
  int     shrink_copies = 0;
  int     frees_taken = 0;
  int     empties_freed = 0;
  bit     checking = 1'b0;
  bit     quiet = 1'b0;

  cell_t  cells [int];
  int     queue_cells [256][$];
  frame_t frames [int];
  bit     empty_freed [int];
  bit     closed [int];

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void forget();
    cells.delete();
    frames.delete();
    empty_freed.delete();
    closed.delete();
    for (int q = 0; q < 256; q++) begin
      queue_cells[q].delete();
    end
  endfunction

  // One hand-off: a frame descriptor's multicast set or one copy
  function automatic void hand_off(int first, int count, int class_id, int key, int seq, logic [63:0] dests);
    if (!checking) begin
      return;
    end
    if (!cells.exists(first)) begin
      fail($sformatf("hand-off names unknown cell %0d", first));
      return;
    end
    if (!frames.exists(first)) begin
      frames[first] = '{key: key, seq: seq, count: count, class_id: class_id, dests: '0, freed: 1'b0};
    end
    if (frames[first].key != key || frames[first].seq != seq || frames[first].count != count || frames[first].class_id != class_id) begin
      fail($sformatf("frame %0d: hand-offs disagree (key %0h/%0h seq %0d/%0d count %0d/%0d)", first, frames[first].key, key, frames[first].seq, seq, frames[first].count, count));
    end
    if ((frames[first].dests & dests) != '0) begin
      fail($sformatf("frame %0d: destinations %h handed off twice", first, frames[first].dests & dests));
    end
    if (frames[first].freed) begin
      fail($sformatf("frame %0d: hand-off after its free word", first));
    end
    frames[first].dests |= dests;
  endfunction

  // Monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cfg_sweep_interval != 8'd0 || cfg_drain) begin
      flex <= flex + 1;
    end

    if (arr_valid && arr_ready) begin
      int id;
      id = int'(arr_data[83:64]);
      cells[id] = '{queue: int'(arr_data[94:87]), fanout: arr_data[63:0], class_id: arr_data[86:84], empty: arr_data[63:0] == '0, flex: flex, position: queue_cells[int'(arr_data[94:87])].size()};
      queue_cells[int'(arr_data[94:87])].push_back(id);
      accepted <= accepted + 1;
      if (dbg_init_busy) begin
        fail("arrival taken while clearing");
      end
    end

    if ((frm_valid || copy0_valid || copy1_valid || free_valid) && quiet) begin
      fail("output valid during BIST");
    end

    if (frm_valid && frm_ready) begin
      if (frm_data[127:106] != '0) begin
        fail("frame descriptor reserved bits set");
      end
      if (frm_data[63:0] == '0) begin
        fail("frame descriptor with an empty multicast set");
      end
      hand_off(int'(frm_data[83:64]), int'(frm_data[87:84]), int'(frm_data[90:88]), int'(frm_data[101:91]), int'(frm_data[105:102]), frm_data[63:0]);
      frames_taken <= frames_taken + 1;
    end

    if (copy0_valid && copy0_ready) begin
      hand_off(int'(copy0_data[25:6]), int'(copy0_data[29:26]), int'(copy0_data[32:30]), int'(copy0_data[43:33]), int'(copy0_data[47:44]), 64'd1 << copy0_data[5:0]);
      copies_taken <= copies_taken + 1;
    end

    if (copy1_valid && copy1_ready) begin
      hand_off(int'(copy1_data[25:6]), int'(copy1_data[29:26]), int'(copy1_data[32:30]), int'(copy1_data[43:33]), int'(copy1_data[47:44]), 64'd1 << copy1_data[5:0]);
      copies_taken <= copies_taken + 1;
      shrink_copies <= shrink_copies + 1;
    end

    // A free word counts after the hand-offs of the same cycle
    if (free_valid && free_ready && checking) begin
      int first;
      int count;
      first = int'(free_data[19:0]);
      count = int'(free_data[23:20]);
      frees_taken <= frees_taken + 1;
      if (!cells.exists(first)) begin
        fail($sformatf("free word names unknown cell %0d", first));
      end else if (cells[first].empty) begin
        if (count != 1) begin
          fail($sformatf("empty cell %0d freed with count %0d", first, count));
        end
        if (empty_freed.exists(first)) begin
          fail($sformatf("empty cell %0d freed twice", first));
        end
        empty_freed[first] = 1'b1;
        empties_freed <= empties_freed + 1;
      end else if (!frames.exists(first)) begin
        fail($sformatf("free word for cell %0d before any hand-off of its frame", first));
      end else begin
        if (frames[first].freed) begin
          fail($sformatf("frame %0d freed twice", first));
        end
        if (frames[first].count != count) begin
          fail($sformatf("frame %0d freed with count %0d, frame has %0d", first, count, frames[first].count));
        end
        if (frames[first].dests != cells[first].fanout) begin
          fail($sformatf("frame %0d freed with destinations %h of %h handed off", first, frames[first].dests, cells[first].fanout));
        end
        frames[first].freed = 1'b1;
      end
    end
  end

  // Between the front and the hand-off, a partial frame closed by an empty
  // cell must be handed over before the empty cell
  always @(posedge clk) begin
    if (checking && dut.close_valid && dut.close_ready && cells.exists(int'(dut.close_first))) begin
      cell_t c;
      c = cells[int'(dut.close_first)];
      for (int k = 0; k < int'(dut.close_count) && c.position + k < queue_cells[c.queue].size(); k++) begin
        closed[queue_cells[c.queue][c.position + k]] = 1'b1;
      end
    end
    if (checking && dut.empty_valid && dut.empty_ready && cells.exists(int'(dut.empty_cell))) begin
      cell_t c;
      c = cells[int'(dut.empty_cell)];
      if (c.position > 0) begin
        int previous;
        previous = queue_cells[c.queue][c.position - 1];
        if (!cells[previous].empty && !closed.exists(previous)) begin
          fail($sformatf("empty cell %0d handed over before the frame of cell %0d closed", int'(dut.empty_cell), previous));
        end
      end
    end
  end

  // Debug responses
  int          debug_wait = -1;
  int          debug_asked = 0;
  bit          debug_answered = 1'b0;
  logic [31:0] debug_state;
  logic [63:0] debug_residue;

  always @(posedge clk) begin
    if (dbg_rsp_valid) begin
      if (debug_wait < 0) begin
        fail("debug response without a request");
      end else if (debug_wait > 16) begin
        fail($sformatf("debug response after %0d cycles", debug_wait));
      end
      // A partial frame in the answer must be one of the asked queue's own
      if (checking && !quiet && dbg_rsp_state[22:20] != 3'd0) begin
        int first;
        first = int'(dbg_rsp_state[19:0]);
        if (!cells.exists(first) || cells[first].queue != debug_asked || cells[first].empty) begin
          fail($sformatf("debug read of queue %0d shows a frame from cell %0d", debug_asked, first));
        end else if (dbg_rsp_residue != cells[first].fanout || dbg_rsp_state[25:23] != cells[first].class_id) begin
          fail($sformatf("debug read of queue %0d: residue %h class %0d, first cell has %h %0d", debug_asked, dbg_rsp_residue, dbg_rsp_state[25:23], cells[first].fanout, cells[first].class_id));
        end
      end
      debug_answered <= 1'b1;
      debug_state <= dbg_rsp_state;
      debug_residue <= dbg_rsp_residue;
      debug_wait <= -1;
    end else if (debug_wait >= 0) begin
      debug_wait <= debug_wait + 1;
      if (debug_wait > 16) begin
        fail("debug request not answered within 16 cycles");
        debug_wait <= -1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------

  int ready_percent = 100;
  int elig_changes = 0;

  always @(negedge clk) begin
    frm_ready <= ($urandom_range(99) < ready_percent);
    copy0_ready <= ($urandom_range(99) < ready_percent);
    copy1_ready <= ($urandom_range(99) < ready_percent);
    free_ready <= ($urandom_range(99) < ready_percent);
    if (elig_changes > 0 && $urandom_range(99) < elig_changes) begin
      elig_vector <= elig_vector ^ (64'd1 << $urandom_range(63));
    end
  end

  task automatic send(input int queue, input logic [63:0] fanout, input logic [2:0] class_id);
    int accepted_before;
    accepted_before = accepted;
    arr_data = {8'(queue), class_id, 20'(next_cell), fanout};
    arr_valid = 1'b1;
    next_cell++;
    while (accepted == accepted_before) begin
      @(negedge clk);
    end
    arr_valid = 1'b0;
  endtask

  task automatic debug_read(input int queue, output logic [31:0] state, output logic [63:0] residue);
    debug_answered = 1'b0;
    debug_asked = queue;
    dbg_req_valid = 1'b1;
    dbg_req_queue = 8'(queue);
    @(negedge clk);
    dbg_req_valid = 1'b0;
    debug_wait = 0;
    while (!debug_answered) begin
      @(negedge clk);
    end
    state = debug_state;
    residue = debug_residue;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (!dbg_init_busy && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (!dbg_init_busy) begin
      fail("no clear after reset or BIST");
    end
    waited = 0;
    while (dbg_init_busy) begin
      if (arr_ready) begin
        fail("arr_ready high while clearing");
      end
      @(negedge clk);
      waited++;
    end
    if (waited < 256) begin
      fail($sformatf("clear took %0d cycles", waited));
    end
  endtask

  // Idle must hold steadily, also while the sweep keeps visiting queues
  task automatic wait_idle(input int limit);
    int waited;
    int steady;
    waited = 0;
    steady = 0;
    wait_cycles(8);
    while (steady < 32 && waited < limit) begin
      @(negedge clk);
      waited++;
      steady = dbg_idle ? steady + 1 : 0;
    end
    if (steady < 32) begin
      fail("slice not idle");
    end
  endtask

  // Fanout sets: every queue has two of its own, so cells of one queue collide
  logic [63:0] set_of [256][2];

  function automatic logic [63:0] random_set();
    logic [63:0] value;
    value = {$urandom, $urandom} & {$urandom, $urandom};
    if (value == '0) begin
      value = 64'd1 << $urandom_range(63);
    end
    return value;
  endfunction

  task automatic random_traffic(input int count, input int queues, input int collide_percent, input int empty_percent, input int gap_percent);
    for (int n = 0; n < count; n++) begin
      int q;
      int pick;
      logic [63:0] fanout;
      logic [2:0] class_id;
      q = $urandom_range(queues - 1);
      pick = ($urandom_range(99) < collide_percent) ? 1 : 0;
      fanout = set_of[q][pick];
      class_id = 3'(pick);
      if ($urandom_range(99) < collide_percent / 2) begin
        class_id = 3'($urandom_range(7));
      end
      if ($urandom_range(99) < empty_percent) begin
        fanout = '0;
      end
      send(q, fanout, class_id);
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Checks on the cell lists
  // ---------------------------------------------------------------------

  // Queue state of the sequential model, for runs without sweep or drain
  function automatic logic [31:0] model_state(int queue, output logic [63:0] residue);
    int count;
    int first;
    int seq;
    logic [63:0] fanout;
    logic [2:0] class_id;
    count = 0;
    first = 0;
    seq = 0;
    fanout = '0;
    class_id = '0;
    for (int i = 0; i < queue_cells[queue].size(); i++) begin
      cell_t c;
      c = cells[queue_cells[queue][i]];
      if (count > 0 && (c.empty || c.fanout != fanout || c.class_id != class_id)) begin
        seq = (seq + 1) % 16;
        count = 0;
      end
      if (!c.empty) begin
        if (count == 0) begin
          first = queue_cells[queue][i];
          fanout = c.fanout;
          class_id = c.class_id;
        end
        count++;
        if (count == 8) begin
          seq = (seq + 1) % 16;
          count = 0;
        end
      end
    end
    residue = fanout;
    return {2'b00, 4'(seq), class_id, 3'(count), 20'(first)};
  endfunction

  // Frames must tile each queue's cells, in sequence order, each frame a run
  // of one fanout set and class that stops early only for a collision, an
  // empty cell, or a sweep or drain that may have closed it.
  task automatic check_tiling();
    int walked;
    walked = 0;
    for (int q = 0; q < 256; q++) begin
      int pos;
      int seq;
      pos = 0;
      seq = 0;
      while (pos < queue_cells[q].size()) begin
        int id;
        cell_t c;
        id = queue_cells[q][pos];
        c = cells[id];
        if (c.empty) begin
          if (!empty_freed.exists(id)) begin
            fail($sformatf("queue %0d: empty cell %0d not freed", q, id));
          end
          pos++;
          continue;
        end
        if (!frames.exists(id)) begin
          fail($sformatf("queue %0d: cell %0d at position %0d starts no frame", q, id, pos));
          break;
        end
        begin
          frame_t f;
          f = frames[id];
          walked++;
          if (f.key != (q * 8 + SLICE)) begin
            fail($sformatf("frame %0d: key %0h", id, f.key));
          end
          if (f.seq != seq) begin
            fail($sformatf("queue %0d frame %0d: sequence %0d, expected %0d", q, id, f.seq, seq));
          end
          if (f.class_id != int'(c.class_id)) begin
            fail($sformatf("frame %0d: class %0d", id, f.class_id));
          end
          if (f.count < 1 || f.count > 8) begin
            fail($sformatf("frame %0d: count %0d", id, f.count));
            break;
          end
          if (f.dests != c.fanout) begin
            fail($sformatf("frame %0d: destinations %h, fanout %h", id, f.dests, c.fanout));
          end
          if (!f.freed) begin
            fail($sformatf("frame %0d not freed", id));
          end
          for (int k = 1; k < f.count; k++) begin
            cell_t other;
            if (pos + k >= queue_cells[q].size()) begin
              fail($sformatf("frame %0d runs past the queue's cells", id));
              break;
            end
            other = cells[queue_cells[q][pos + k]];
            if (other.empty || other.fanout != c.fanout || other.class_id != c.class_id) begin
              fail($sformatf("frame %0d spans a cell of another set", id));
            end
          end
          if (f.count < 8) begin
            int last;
            last = pos + f.count - 1;
            if (last + 1 < queue_cells[q].size()) begin
              cell_t after;
              after = cells[queue_cells[q][last + 1]];
              if (!after.empty && after.fanout == c.fanout && after.class_id == c.class_id && after.flex == cells[queue_cells[q][last]].flex) begin
                fail($sformatf("frame %0d closed early at %0d cells (queue %0d, next cell %0d, flex %0d)", id, f.count, q, queue_cells[q][last + 1], after.flex));
              end
            end else if (last < queue_cells[q].size() && cells[queue_cells[q][last]].flex == flex) begin
              fail($sformatf("frame %0d closed with no reason", id));
            end
          end
          pos += f.count;
          seq = (seq + 1) % 16;
        end
      end
    end
    if (walked != frames.num()) begin
      fail($sformatf("%0d frames seen, %0d found in the queues", frames.num(), walked));
    end
  endtask

  // Debug reads of every queue against the model (counts and sequences)
  task automatic check_queue_states(input bit after_drain);
    for (int q = 0; q < 256; q++) begin
      logic [31:0] state;
      logic [63:0] residue;
      logic [31:0] expected;
      logic [63:0] expected_residue;
      int frames_of_queue;
      debug_read(q, state, residue);
      if (after_drain) begin
        frames_of_queue = 0;
        foreach (frames[id]) begin
          if (frames[id].key == q * 8 + SLICE) begin
            frames_of_queue++;
          end
        end
        if (state[22:20] != 3'd0 || state[29:26] != 4'(frames_of_queue % 16)) begin
          fail($sformatf("queue %0d after drain: state %h, %0d frames", q, state, frames_of_queue));
        end
      end else begin
        expected = model_state(q, expected_residue);
        if (state[22:20] != expected[22:20] || state[29:26] != expected[29:26]) begin
          fail($sformatf("queue %0d: state %h, expected %h", q, state, expected));
        end else if (expected[22:20] != 3'd0 && (state[25:0] != expected[25:0] || residue != expected_residue)) begin
          fail($sformatf("queue %0d: state %h residue %h, expected %h %h", q, state, residue, expected, expected_residue));
        end
      end
    end
  endtask

  task automatic bist_run(input bit write, input logic [1:0] pattern);
    for (int a = 0; a < 256; a++) begin
      bist_valid = 1'b1;
      bist_write = write;
      bist_addr = 8'(a);
      bist_pattern = pattern;
      @(negedge clk);
    end
    bist_valid = 1'b0;
    bist_write = 1'b0;
  endtask

  // Age of one partial frame under the sweep, read through the debug port.
  // A second cell restarts the age, and the frame closes at the visit that
  // brings the age to the limit. With interval 4 one pass of the 256 queues
  // takes 1024 cycles.
  task automatic sweep_age(input int queue, input bit evict);
    logic [31:0] state;
    logic [63:0] residue;
    longint      start;
    int          seen_age;
    send(queue, set_of[queue][0], 3'd0);
    if (evict) begin
      for (int n = 0; n < 16; n++) begin
        send(200 + n, set_of[200 + n][0], 3'd0);
      end
    end
    cfg_idle_limit = 2'd3;
    cfg_sweep_interval = 8'd4;
    state = '0;
    while (state[31:30] != 2'd1) begin
      wait_cycles(40);
      debug_read(queue, state, residue);
      if (state[22:20] != 3'd1) begin
        fail($sformatf("queue %0d: frame closed at age %0d", queue, state[31:30]));
        return;
      end
    end
    send(queue, set_of[queue][0], 3'd0);
    start = cycle;
    debug_read(queue, state, residue);
    if (state[22:20] != 3'd2 || state[31:30] != 2'd0) begin
      fail($sformatf("queue %0d: state %h after a second cell", queue, state));
    end
    seen_age = 0;
    while (state[22:20] != 3'd0) begin
      wait_cycles(40);
      debug_read(queue, state, residue);
      if (state[22:20] != 3'd0 && int'(state[31:30]) > seen_age) begin
        seen_age = int'(state[31:30]);
      end
    end
    if (seen_age != 2 || cycle - start < 2 * 1024 - 64 || cycle - start > 3 * 1024 + 128) begin
      fail($sformatf("queue %0d: closed %0d cycles after its last cell, highest age %0d", queue, cycle - start, seen_age));
    end
    cfg_sweep_interval = 8'd0;
    cfg_idle_limit = 2'd0;
    wait_cycles(20);
  endtask

  // Debug reads of queues that are being filled and displaced
  task automatic debug_in_traffic(input int count, input int queues);
    bit done;
    done = 1'b0;
    fork
      begin
        random_traffic(count, queues, 10, 2, 10);
        done = 1'b1;
      end
      while (!done) begin
        logic [31:0] state;
        logic [63:0] residue;
        debug_read($urandom_range(queues - 1), state, residue);
      end
    join
  endtask

  // Debug reads while every arrival waits for the hand-off
  task automatic debug_under_stall();
    ready_percent = 0;
    fork
      random_traffic(100, 4, 100, 0, 0);
      begin
        wait_cycles(60);
        for (int n = 0; n < 12; n++) begin
          logic [31:0] state;
          logic [63:0] residue;
          debug_read($urandom_range(7), state, residue);
          wait_cycles(3);
        end
        ready_percent = 100;
      end
    join
  endtask

  // Sustained load: 64 active queues, about one cell every four cycles, with
  // the sweep at its reset settings. The SRAM enables are counted inside the
  // slice to show the access rate of each single-port macro.
  longint residue_accesses = 0;
  longint state_accesses = 0;

  always @(posedge clk) begin
    if (dut.residue_ce) begin
      residue_accesses <= residue_accesses + 1;
    end
    if (dut.state_ce) begin
      state_accesses <= state_accesses + 1;
    end
  end

  task automatic workload(input int count, input int gap_percent, input bit budget);
    longint start_cycle;
    int     start_cells;
    longint start_residue;
    longint start_state;
    real    cycles;
    real    arrival_rate;
    real    residue_rate;
    real    state_rate;
    start_cycle = cycle;
    start_cells = accepted;
    start_residue = residue_accesses;
    start_state = state_accesses;
    random_traffic(count, 64, 0, 0, gap_percent);
    cycles = real'(cycle - start_cycle);
    arrival_rate = real'(accepted - start_cells) / cycles;
    residue_rate = real'(residue_accesses - start_residue) / cycles;
    state_rate = real'(state_accesses - start_state) / cycles;
    $display("workload: %0.3f arrivals, %0.3f residue and %0.3f queue-state accesses a cycle", arrival_rate, residue_rate, state_rate);
    if (budget && (residue_rate > 0.7 || state_rate > 0.7)) begin
      fail("SRAM access rate above 0.7 a cycle");
    end
  endtask

  // The wait lets cells still in the slice's input join their frames before
  // the drain closes them.
  task automatic drain();
    wait_cycles(50);
    cfg_drain = 1'b1;
    wait_idle(20000);
    cfg_drain = 1'b0;
    wait_cycles(4);
  endtask

  task automatic report(string name);
    $display("%s: %0d cells, %0d frames, %0d frame descriptors, %0d copies (%0d shrink), %0d free words, %0d errors so far", name, accepted, frames.num(), frames_taken, copies_taken, shrink_copies, frees_taken, errors);
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  initial begin
    logic [31:0] state;
    logic [63:0] residue;

    for (int q = 0; q < 256; q++) begin
      set_of[q][0] = random_set();
      set_of[q][1] = random_set();
    end

    // Reset and clear
    rst_n = 1'b0;
    wait_cycles(70);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_clear();
    debug_read(3, state, residue);
    if (state != '0 || residue != '0) begin
      fail($sformatf("queue 3 not clear after reset: %h %h", state, residue));
    end

    // Frames wait for the first eligibility vector; cells still pack
    for (int n = 0; n < 8; n++) begin
      send(1, set_of[1][0], 3'd0);
    end
    send(2, set_of[2][0], 3'd0);
    send(2, set_of[2][1], 3'd1);
    wait_cycles(40);
    if (frm_valid || copy0_valid || copy1_valid || free_valid) begin
      fail("hand-off before the first eligibility vector");
    end
    elig_vector = {$urandom, $urandom};
    elig_valid = 1'b1;
    wait_cycles(40);
    report("eight-cell close and collision");

    // Empty cell closes its queue's partial frame first
    send(4, set_of[4][0], 3'd0);
    send(4, set_of[4][0], 3'd0);
    send(4, '0, 3'd2);
    send(4, '0, 3'd2);
    send(4, set_of[4][0], 3'd0);
    wait_cycles(40);

    // Back-to-back cells of one queue, and a queue that keeps colliding
    for (int n = 0; n < 20; n++) begin
      send(5, set_of[5][0], 3'd0);
    end
    for (int n = 0; n < 12; n++) begin
      send(6, set_of[6][n % 2], 3'(n % 2));
    end
    for (int n = 0; n < 6; n++) begin
      send(7, set_of[7][0], 3'(n / 2 * 3));
    end
    wait_cycles(40);
    check_queue_states(1'b0);
    report("directed");

    // Many queues through few slots, with back-pressure and changing eligibility
    ready_percent = 70;
    elig_changes = 10;
    random_traffic(3000, 40, 20, 3, 30);
    random_traffic(2000, 12, 10, 2, 0);
    random_traffic(2000, 256, 20, 3, 50);
    debug_in_traffic(3000, 24);
    wait_cycles(200);
    ready_percent = 100;
    wait_cycles(200);
    check_queue_states(1'b0);
    report("random, no sweep");

    // Idle sweep closes every partial frame
    cfg_idle_limit = 2'd2;
    cfg_sweep_interval = 8'd2;
    wait_idle(5000);
    report("sweep of a quiet slice");
    cfg_sweep_interval = 8'd0;
    cfg_idle_limit = 2'd0;
    wait_cycles(20);
    sweep_age(9, 1'b0);
    sweep_age(10, 1'b1);
    wait_idle(9000);
    debug_under_stall();
    report("sweep ages and debug under stall");
    cfg_idle_limit = 2'd2;
    cfg_sweep_interval = 8'd2;
    ready_percent = 80;
    random_traffic(3000, 64, 15, 3, 40);
    cfg_sweep_interval = 8'd1;
    cfg_idle_limit = 2'd1;
    random_traffic(1000, 16, 15, 3, 60);
    cfg_sweep_interval = 8'd0;
    cfg_idle_limit = 2'd0;
    wait_cycles(20);
    random_traffic(1000, 64, 15, 3, 20);
    drain();
    check_queue_states(1'b1);
    check_tiling();
    report("sweep and drain");

    // BIST leaves patterns in the SRAMs, which the clear must remove. The
    // pattern reaches the macros only through the front's write data.
    checking = 1'b0;
    quiet = 1'b1;
    bist_active = 1'b1;
    wait_cycles(4);
    bist_run(1'b1, 2'b11);
    bist_run(1'b0, 2'b11);
    wait_cycles(6);
    if (bist_fail != 4'b0000) begin
      fail($sformatf("BIST read back of its own pattern failed: %b", bist_fail));
    end
    bist_run(1'b0, 2'b10);
    wait_cycles(6);
    if (bist_fail[1:0] != 2'b11) begin
      fail($sformatf("BIST compare against another pattern passed: %b", bist_fail));
    end
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_run(1'b1, 2'b01);
    wait_cycles(6);
    if (bist_fail != 4'b0000) begin
      fail($sformatf("BIST fail bits not cleared: %b", bist_fail));
    end
    debug_read(7, state, residue);
    if (state != '0 || residue != '0) begin
      fail("debug read during BIST not answered with zero");
    end
    wait_cycles(4);
    bist_active = 1'b0;
    quiet = 1'b0;
    forget();
    checking = 1'b1;
    wait_clear();
    for (int q = 0; q < 256; q += 37) begin
      debug_read(q, state, residue);
      if (state != '0 || residue != '0) begin
        fail($sformatf("queue %0d not clear after BIST: %h %h", q, state, residue));
      end
    end
    random_traffic(2000, 48, 20, 3, 30);
    wait_cycles(50);
    check_queue_states(1'b0);
    drain();
    check_tiling();
    report("after BIST");

    // Reset in the middle of traffic
    fork
      random_traffic(500, 64, 20, 3, 10);
      begin
        wait_cycles(300);
        rst_n = 1'b0;
        checking = 1'b0;
      end
    join_any
    disable fork;
    arr_valid = 1'b0;
    elig_valid = 1'b0;
    wait_cycles(64);
    forget();
    rst_n = 1'b1;
    checking = 1'b1;
    wait_clear();
    elig_valid = 1'b1;
    random_traffic(1500, 64, 20, 3, 20);
    wait_cycles(50);
    check_queue_states(1'b0);
    drain();
    check_tiling();
    report("after reset in traffic");

    // Sustained load, then arrivals as fast as the slice takes them
    cfg_sweep_interval = 8'd16;
    cfg_idle_limit = 2'd3;
    wait_cycles(20);
    workload(6000, 75, 1'b1);
    workload(3000, 0, 1'b0);
    cfg_sweep_interval = 8'd0;
    cfg_idle_limit = 2'd0;
    drain();
    check_tiling();
    report("workload");

    if (errors == 0) begin
      $display("PASS slice_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL slice_tb: %0d errors", errors);
    end
  end

  always @(posedge clk) begin
    if (cycle > 400000) begin
      $fatal(1, "FAIL slice_tb: timeout");
    end
  end

endmodule
