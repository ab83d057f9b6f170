// Sequential reference model and output scoreboard of mfa_tb

// Queue key
function automatic logic [10:0] rotl11(logic [10:0] value, int places);
  logic [21:0] doubled;
  doubled = {value, value} << places;
  return doubled[21:11];
endfunction

function automatic logic [10:0] queue_key(logic [63:0] fanout, logic [2:0] cls);
  logic [10:0] key;
  logic [65:0] padded;
  padded = {2'b00, fanout};
  key = '0;
  for (int chunk = 0; chunk < 6; chunk++) begin
    key ^= rotl11(padded[11*chunk +: 11], chunk);
  end
  key[2:0] ^= cls;
  key[10:8] ^= cls;
  return key;
endfunction

// A nonzero fanout with a key of zero, bits 11k+j and i where (j+k) mod 11 = i
function automatic logic [63:0] null_fanout(int index);
  int low;
  int chunk;
  int partner;
  low = index % 11;
  chunk = 1 + (index / 11) % 4;
  partner = (low - chunk + 11) % 11;
  return (64'd1 << low) | (64'd1 << (11 * chunk + partner));
endfunction

// A fanout of the given class and key, built from random upper bits
function automatic logic [63:0] fanout_with_key(logic [10:0] key, logic [2:0] cls, logic [63:0] upper);
  logic [63:0] fanout;
  fanout = upper & ~64'h7FF;
  fanout ^= 64'(queue_key(fanout, cls) ^ key);
  return fanout;
endfunction

function automatic void fail(string message);
  errors++;
  if (errors <= 40) begin
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  end
endfunction

function automatic void model_reset(bit clear_frames);
  for (int key = 0; key < 2048; key++) begin
    queues[key].count = 0;
    queues[key].first = '0;
    queues[key].cls = '0;
    queues[key].fanout = '0;
    queues[key].seq_number = 0;
    queues[key].last_arrival = 0;
    sweep_may_close[key] = 1'b0;
    last_frame_index[key] = -1;
  end
  partial_by_first.delete();
  if (clear_frames) begin
    frames.delete();
    empty_cells.delete();
    frames_open = 0;
    empties_open = 0;
  end
endfunction

function automatic void model_forget_eligibility();
  held_known = 1'b0;
  held_vector = '0;
  for (int d = 0; d < 64; d++) begin
    last_zero[d] = -1000000;
    last_one[d] = -1000000;
  end
endfunction

longint vectors_taken = 0;

function automatic void model_take_eligibility(logic [63:0] vector);
  vectors_taken++;
  for (int d = 0; d < 64; d++) begin
    if (held_known && held_vector[d] && !vector[d]) begin
      last_one[d] = cycle - 1;
    end
    if (held_known && !held_vector[d] && vector[d]) begin
      last_zero[d] = cycle - 1;
    end
  end
  held_vector = vector;
  held_known = 1'b1;
endfunction

// Destination d was eligible (or not) at some cycle from since up to now
function automatic bit eligible_since(int d, longint since);
  return (held_known && held_vector[d]) || last_one[d] >= since;
endfunction

function automatic bit ineligible_since(int d, longint since);
  return (held_known && !held_vector[d]) || last_zero[d] >= since;
endfunction

function automatic void model_close(logic [10:0] key);
  frame_t frame;
  if (queues[key].count == 0) begin
    return;
  end
  frame.key = key;
  frame.first = queues[key].first;
  frame.count = queues[key].count;
  frame.cls = queues[key].cls;
  frame.fanout = queues[key].fanout;
  frame.seq_number = queues[key].seq_number;
  frame.last_arrival = queues[key].last_arrival;
  frame.closed_at = cycle;
  frame.close_multicast = queues[key].fanout & held_vector;
  frame.multicast_seen = '0;
  frame.copies_seen = '0;
  frame.descriptor_seen = 1'b0;
  frame.freed = 1'b0;
  frame.first_copy_at = -1;
  frame.last_handoff_at = -1;
  frame.freed_at = -1;
  if (frames.exists(int'(frame.first))) begin
    fail($sformatf("model: cell %05h starts a second frame", frame.first));
  end
  frames[int'(frame.first)] = frame;
  closed_order.push_back(int'(frame.first));
  partial_by_first.delete(int'(frame.first));
  frames_open++;
  queues[key].seq_number++;
  queues[key].count = 0;
  queues[key].fanout = '0;
endfunction

function automatic void model_arrive(logic [63:0] fanout, logic [19:0] pointer, logic [2:0] cls);
  logic [10:0] key;
  key = queue_key(fanout, cls);
  queues[key].used = 1'b1;
  arrivals_total++;

  if (fanout == '0) begin
    model_close(key);
    if (empty_cells.exists(int'(pointer))) begin
      fail($sformatf("model: cell %05h arrives twice", pointer));
    end
    empty_cells[int'(pointer)] = cycle;
    empties_open++;
    return;
  end

  if (queues[key].count != 0 && (queues[key].fanout != fanout || queues[key].cls != cls)) begin
    model_close(key);
  end
  if (queues[key].count == 0) begin
    queues[key].first = pointer;
    queues[key].cls = cls;
    queues[key].fanout = fanout;
    partial_by_first[int'(pointer)] = key;
  end
  queues[key].count++;
  queues[key].last_arrival = cycle;
  if (queues[key].count == 8) begin
    model_close(key);
  end
endfunction

function automatic int model_close_all();
  int closed;
  closed = 0;
  for (int key = 0; key < 2048; key++) begin
    if (queues[key].count != 0) begin
      model_close(11'(key));
      closed++;
    end
  end
  return closed;
endfunction

function automatic int model_partial_frames();
  int partial;
  partial = 0;
  for (int key = 0; key < 2048; key++) begin
    if (queues[key].count != 0) begin
      partial++;
    end
  end
  return partial;
endfunction

function automatic logic [31:0] model_state_word(int key);
  if (queues[key].count == 0) begin
    return {2'b00, 4'(queues[key].seq_number), 26'd0};
  end
  return {2'b00, 4'(queues[key].seq_number), queues[key].cls, 3'(queues[key].count), queues[key].first};
endfunction

// Find the frame that an output names; a sweep close is taken here when allowed
function automatic bit find_frame(logic [19:0] first, string port);
  if (frames.exists(int'(first))) begin
    return 1'b1;
  end
  if (partial_by_first.exists(int'(first))) begin
    logic [10:0] key;
    key = partial_by_first[int'(first)];
    if (sweep_may_close[key]) begin
      model_close(key);
      return 1'b1;
    end
    fail($sformatf("%s: frame %05h left while the model still holds it open (key %03h, %0d cells)",
                   port, first, key, queues[key].count));
    return 1'b0;
  end
  fail($sformatf("%s: no frame starts at cell %05h", port, first));
  return 1'b0;
endfunction

// Frame descriptor taken at the port
function automatic void score_frame(logic [127:0] word);
  logic [63:0] multicast;
  logic [19:0] first;
  int          count;
  logic [2:0]  cls;
  logic [10:0] key;
  logic [3:0]  seq_number;
  frame_t      frame;

  multicast = word[63:0];
  first = word[83:64];
  count = int'(word[87:84]);
  cls = word[90:88];
  key = word[101:91];
  seq_number = word[105:102];
  frames_total++;

  if (word[127:106] != '0) begin
    fail($sformatf("frame %05h: reserved bits %h", first, word[127:106]));
  end
  if (!find_frame(first, "frame")) begin
    return;
  end
  frame = frames[int'(first)];
  if (key != frame.key || count != frame.count || cls != frame.cls || seq_number != 4'(frame.seq_number)) begin
    fail($sformatf("frame %05h: key %03h count %0d class %0d sequence %0d, expected key %03h count %0d class %0d sequence %0d",
                   first, key, count, cls, seq_number, frame.key, frame.count, frame.cls, 4'(frame.seq_number)));
  end
  if (frame.descriptor_seen) begin
    fail($sformatf("frame %05h: second frame descriptor", first));
  end
  if (multicast == '0) begin
    fail($sformatf("frame %05h: descriptor with an empty multicast set", first));
  end
  if ((multicast & ~frame.fanout) != '0) begin
    fail($sformatf("frame %05h: multicast %h outside the fanout %h", first, multicast, frame.fanout));
  end
  if ((multicast & frame.copies_seen) != '0) begin
    fail($sformatf("frame %05h: destinations %h got both a copy and the multicast", first, multicast & frame.copies_seen));
  end
  for (int d = 0; d < 64; d++) begin
    if (multicast[d] && !eligible_since(d, frame.last_arrival - 4)) begin
      fail($sformatf("frame %05h: destination %0d in the multicast set but never eligible since cycle %0d",
                     first, d, frame.last_arrival));
    end
  end
  if (frame.freed) begin
    fail($sformatf("frame %05h: descriptor left after the frame's free word", first));
  end
  if (frame.seq_number <= last_frame_index[frame.key]) begin
    fail($sformatf("frame %05h: queue %03h frame %0d left after frame %0d",
                   first, frame.key, frame.seq_number, last_frame_index[frame.key]));
  end
  last_frame_index[frame.key] = frame.seq_number;
  frames[int'(first)].multicast_seen = multicast;
  frames[int'(first)].descriptor_seen = 1'b1;
  frames[int'(first)].last_handoff_at = cycle;
endfunction

// Unicast copy
function automatic void score_copy(int lane, logic [47:0] word);
  int          destination;
  logic [19:0] first;
  int          count;
  logic [2:0]  cls;
  logic [10:0] key;
  logic [3:0]  seq_number;
  frame_t      frame;

  destination = int'(word[5:0]);
  first = word[25:6];
  count = int'(word[29:26]);
  cls = word[32:30];
  key = word[43:33];
  seq_number = word[47:44];
  copies_total++;

  if (!find_frame(first, $sformatf("ucast%0d", lane))) begin
    return;
  end
  frame = frames[int'(first)];
  if (key != frame.key || count != frame.count || cls != frame.cls || seq_number != 4'(frame.seq_number)) begin
    fail($sformatf("copy %05h to %0d: key %03h count %0d class %0d sequence %0d, expected key %03h count %0d class %0d sequence %0d",
                   first, destination, key, count, cls, seq_number, frame.key, frame.count, frame.cls, 4'(frame.seq_number)));
  end
  if (!frame.fanout[destination]) begin
    fail($sformatf("copy %05h to %0d: destination not in the fanout %h", first, destination, frame.fanout));
  end
  if (frame.copies_seen[destination]) begin
    fail($sformatf("copy %05h to %0d: second copy", first, destination));
  end
  if (frame.multicast_seen[destination]) begin
    fail($sformatf("copy %05h to %0d: destination already in the frame descriptor", first, destination));
  end
  if (frame.fanout[destination] && !ineligible_since(destination, frame.last_arrival - 4)) begin
    fail($sformatf("copy %05h to %0d: destination eligible throughout since cycle %0d",
                   first, destination, frame.last_arrival));
  end
  if (frame.freed) begin
    fail($sformatf("copy %05h to %0d: left after the frame's free word", first, destination));
  end
  frames[int'(first)].copies_seen[destination] = 1'b1;
  if (frame.first_copy_at < 0) begin
    frames[int'(first)].first_copy_at = cycle;
  end
  frames[int'(first)].last_handoff_at = cycle;
endfunction

// Buffer-free word
function automatic void score_free(int lane, logic [23:0] word);
  logic [19:0] first;
  int          count;
  frame_t      frame;

  first = word[19:0];
  count = int'(word[23:20]);
  frees_total++;

  if (empty_cells.exists(int'(first))) begin
    if (count != 1) begin
      fail($sformatf("free%0d: empty cell %05h returned with count %0d", lane, first, count));
    end
    empty_cells.delete(int'(first));
    empties_open--;
    return;
  end
  if (!frames.exists(int'(first))) begin
    fail($sformatf("free%0d: cell %05h count %0d is no closed frame or empty cell", lane, first, count));
    return;
  end
  frame = frames[int'(first)];
  if (frame.freed) begin
    fail($sformatf("free%0d: frame %05h freed twice", lane, first));
    return;
  end
  if (count != frame.count) begin
    fail($sformatf("free%0d: frame %05h freed with count %0d, frame has %0d", lane, first, count, frame.count));
  end
  if ((frame.multicast_seen | frame.copies_seen) != frame.fanout) begin
    fail($sformatf("free%0d: frame %05h freed while hand-offs to %h have not left (descriptor %0s)",
                   lane, first, frame.fanout & ~(frame.multicast_seen | frame.copies_seen),
                   frame.descriptor_seen ? "left" : "not seen"));
  end
  frames[int'(first)].freed = 1'b1;
  frames[int'(first)].freed_at = cycle;
  frames_open--;
endfunction

// Progress of a frame, false while the model has not closed it
function automatic bit frame_freed(logic [19:0] first);
  if (!frames.exists(int'(first))) begin
    return 1'b0;
  end
  return frames[int'(first)].freed;
endfunction

function automatic bit frame_copied(logic [19:0] first);
  if (!frames.exists(int'(first))) begin
    return 1'b0;
  end
  return frames[int'(first)].first_copy_at >= 0;
endfunction

// Report what is still owed, after a settle
function automatic void report_open(string where);
  int shown;
  shown = 0;
  foreach (frames[first]) begin
    if (!frames[first].freed) begin
      if (shown < 8) begin
        $display("  open frame %05h key %03h count %0d: fanout %h, descriptor %0s multicast %h, copies %h, missing %h",
                 first, frames[first].key, frames[first].count, frames[first].fanout,
                 frames[first].descriptor_seen ? "seen" : "not seen", frames[first].multicast_seen,
                 frames[first].copies_seen,
                 frames[first].fanout & ~(frames[first].multicast_seen | frames[first].copies_seen));
      end
      shown++;
    end
  end
  foreach (empty_cells[first]) begin
    if (shown < 12) begin
      $display("  empty cell %05h not freed", first);
    end
    shown++;
  end
  if (shown != 0) begin
    fail($sformatf("%s: %0d frames or empty cells still owed hand-offs or a free word", where, shown));
  end
endfunction
