// Back half of the slice: residue splitter, reference-count engine and output stages
module mfa_handoff #(
  parameter int FRAME_SLOTS = 4,
  parameter int COPY_SETS = 4,
  parameter int IN_PROGRESS = 4,
  parameter int FREE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [2:0]    slice_id,
  input  logic          init,

  input  logic          elig_valid,
  input  logic [63:0]   elig_vector,

  input  logic          close_valid,
  output logic          close_ready,
  input  logic [63:0]   close_fanout,
  input  logic [19:0]   close_first,
  input  logic [3:0]    close_count,
  input  logic [2:0]    close_class,
  input  logic [7:0]    close_queue,
  input  logic [3:0]    close_sequence,

  input  logic          empty_valid,
  output logic          empty_ready,
  input  logic [19:0]   empty_cell,

  output logic          copy0_valid,
  input  logic          copy0_ready,
  output logic [47:0]   copy0_data,
  output logic          copy1_valid,
  input  logic          copy1_ready,
  output logic [47:0]   copy1_data,
  output logic          frm_valid,
  input  logic          frm_ready,
  output logic [127:0]  frm_data,
  output logic          free_valid,
  input  logic          free_ready,
  output logic [23:0]   free_data,

  input  logic          bist_active,
  input  logic          bist_valid,
  input  logic          bist_write,
  input  logic [7:0]    bist_addr,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_clear,
  output logic [1:0]    bist_fail,

  output logic          idle
);

  logic         record_valid;
  logic [8:0]   record_index;
  logic         record_take;
  logic         write_room;
  logic         event_room;

  logic         open_valid;
  logic         open_soon;
  logic [8:0]   open_record;
  logic [6:0]   open_owed;
  logic [19:0]  open_first;
  logic [2:0]   open_count;

  logic         shrink_event_valid;
  logic [8:0]   shrink_event_record;

  logic         copy_valid;
  logic         copy_ready;
  logic [47:0]  copy_word;
  logic [8:0]   copy_record;
  logic         shrink_valid;
  logic         shrink_ready;
  logic [47:0]  shrink_word;
  logic [8:0]   shrink_record;
  logic         frame_valid;
  logic         frame_ready;
  logic [105:0] frame_word;
  logic [8:0]   frame_record;

  logic [2:0]   take_valid;
  logic [2:0]   take_ready;
  logic [26:0]  take_record;

  logic         release_valid;
  logic         release_ready;
  logic [23:0]  release_word;

  logic         records_idle;
  logic         output_busy;

  mfa_residue_splitter #(
    .FRAME_SLOTS(FRAME_SLOTS),
    .COPY_SETS(COPY_SETS)
  ) u_splitter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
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
    .record_valid(record_valid),
    .record_index(record_index),
    .record_take(record_take),
    .write_room(write_room),
    .event_room(event_room),
    .open_valid(open_valid),
    .open_soon(open_soon),
    .open_record(open_record),
    .open_owed(open_owed),
    .open_first(open_first),
    .open_count(open_count),
    .shrink_event_valid(shrink_event_valid),
    .shrink_event_record(shrink_event_record),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_word(copy_word),
    .copy_record(copy_record),
    .shrink_valid(shrink_valid),
    .shrink_ready(shrink_ready),
    .shrink_word(shrink_word),
    .shrink_record(shrink_record),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_word(frame_word),
    .frame_record(frame_record)
  );

  mfa_refcount_engine #(
    .IN_PROGRESS(IN_PROGRESS)
  ) u_refcount (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .init(init),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_take(record_take),
    .write_room(write_room),
    .event_room(event_room),
    .open_valid(open_valid),
    .open_soon(open_soon),
    .open_record(open_record),
    .open_owed(open_owed),
    .open_first(open_first),
    .open_count(open_count),
    .shrink_event_valid(shrink_event_valid),
    .shrink_event_record(shrink_event_record),
    .take_valid(take_valid),
    .take_ready(take_ready),
    .take_record(take_record),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_word(release_word),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .idle(records_idle)
  );

  mfa_output_fifo #(
    .FREE_DEPTH(FREE_DEPTH)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_word(copy_word),
    .copy_record(copy_record),
    .shrink_valid(shrink_valid),
    .shrink_ready(shrink_ready),
    .shrink_word(shrink_word),
    .shrink_record(shrink_record),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_word(frame_word),
    .frame_record(frame_record),
    .take_valid(take_valid),
    .take_ready(take_ready),
    .take_record(take_record),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_word(release_word),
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
    .busy(output_busy)
  );

  assign idle = records_idle & !output_busy;

endmodule
