// Output stages of the slice. Ordinary and shrink copies each pass a skid
// buffer whose output register is the port register, and the frame port
// register loads a descriptor whenever it is empty. The record of every word
// that enters a port stage waits in a small queue until the word is taken and
// the take has been counted by the reference-count engine, so a port only
// offers a word that has room for its take. Free words from releases and
// empty cells share one queue in front of the free port.
module mfa_output_fifo #(
  parameter int FREE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // From the residue splitter
  input  logic          copy_valid,
  output logic          copy_ready,
  input  logic [47:0]   copy_word,
  input  logic [8:0]    copy_record,
  input  logic          shrink_valid,
  output logic          shrink_ready,
  input  logic [47:0]   shrink_word,
  input  logic [8:0]    shrink_record,
  input  logic          frame_valid,
  output logic          frame_ready,
  input  logic [105:0]  frame_word,
  input  logic [8:0]    frame_record,

  // Takes to the reference-count engine: 0 copy0, 1 copy1, 2 frm
  output logic [2:0]    take_valid,
  input  logic [2:0]    take_ready,
  output logic [26:0]   take_record,

  // Free words
  input  logic          release_valid,
  output logic          release_ready,
  input  logic [23:0]   release_word,
  input  logic          empty_valid,
  output logic          empty_ready,
  input  logic [19:0]   empty_cell,

  // Slice ports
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

  output logic          busy
);

  // Copy ports
  logic [1:0]  copy_in_valid;
  logic [1:0]  copy_in_ready;
  logic [47:0] copy_in_word [2];
  logic [8:0]  copy_in_record [2];
  logic [1:0]  copy_out_valid;
  logic [1:0]  copy_out_ready;
  logic [47:0] copy_out_word [2];

  assign copy_in_valid = {shrink_valid, copy_valid};
  assign copy_in_word[0] = copy_word;
  assign copy_in_word[1] = shrink_word;
  assign copy_in_record[0] = copy_record;
  assign copy_in_record[1] = shrink_record;
  assign copy_ready = copy_in_ready[0];
  assign shrink_ready = copy_in_ready[1];

  assign copy0_valid = copy_out_valid[0];
  assign copy0_data = copy_out_word[0];
  assign copy1_valid = copy_out_valid[1];
  assign copy1_data = copy_out_word[1];
  assign copy_out_ready = {copy1_ready, copy0_ready};

  for (genvar p = 0; p < 2; p++) begin : g_copy
    logic       word_ready;
    logic       record_ready;
    logic       record_valid;
    logic       queued_valid;
    logic       queued_ready;
    logic [8:0] queued_record;
    logic [2:0] taken;
    logic       take;

    assign copy_in_ready[p] = word_ready & record_ready;

    mfa_skid #(.WIDTH(48)) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(copy_in_valid[p] & record_ready),
      .in_ready(word_ready),
      .in_data(copy_in_word[p]),
      .out_valid(copy_out_valid[p]),
      .out_ready(copy_out_ready[p]),
      .out_data(copy_out_word[p])
    );

    // Records wait in two skid buffers, so the oldest comes straight from a
    // flop
    mfa_skid #(.WIDTH(9)) u_records (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(copy_in_valid[p] & word_ready),
      .in_ready(record_ready),
      .in_data(copy_in_record[p]),
      .out_valid(queued_valid),
      .out_ready(queued_ready),
      .out_data(queued_record)
    );

    mfa_skid #(.WIDTH(9)) u_oldest (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(queued_valid),
      .in_ready(queued_ready),
      .in_data(queued_record),
      .out_valid(record_valid),
      .out_ready(take_valid[p] & take_ready[p]),
      .out_data(take_record[9*p +: 9])
    );

    // Takes not yet counted
    assign take = copy_out_valid[p] & copy_out_ready[p];
    assign take_valid[p] = taken != 3'd0 && record_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= '0;
      end else begin
        taken <= taken + 3'(take) - 3'(take_valid[p] & take_ready[p]);
      end
    end
  end

  // Frame port
  logic         frame_record_ready;
  logic         frame_record_valid;
  logic [1:0]   frame_taken;
  logic         frame_take;
  logic         frame_load;
  logic [105:0] frame_port;

  assign frame_ready = !frm_valid & frame_record_ready;
  assign frame_load = frame_valid & frame_ready;
  assign frame_take = frm_valid & frm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      frame_taken <= '0;
    end else begin
      if (frame_load) begin
        frm_valid <= 1'b1;
      end else if (frame_take) begin
        frm_valid <= 1'b0;
      end
      frame_taken <= frame_taken + 2'(frame_take) - 2'(take_valid[2] & take_ready[2]);
    end
  end

  mfa_gated_register #(.WIDTH(106)) u_frame_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(frame_load),
    .d(frame_word),
    .q(frame_port)
  );

  assign frm_data = {22'd0, frame_port};

  mfa_skid #(.WIDTH(9)) u_frame_records (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(frame_load),
    .in_ready(frame_record_ready),
    .in_data(frame_record),
    .out_valid(frame_record_valid),
    .out_ready(take_valid[2] & take_ready[2]),
    .out_data(take_record[18 +: 9])
  );

  assign take_valid[2] = frame_taken != 2'd0 && frame_record_valid;

  // Free queue: releases first, then empty cells as runs of one
  logic                          empty_held_valid;
  logic                          empty_held_ready;
  logic [19:0]                   empty_held_cell;
  logic                          free_in_valid;
  logic                          free_in_ready;
  logic [23:0]                   free_in_word;
  logic                          free_out_valid;
  logic                          free_out_ready;
  logic [23:0]                   free_out_word;

  mfa_skid #(.WIDTH(20)) u_empty (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(empty_valid),
    .in_ready(empty_ready),
    .in_data(empty_cell),
    .out_valid(empty_held_valid),
    .out_ready(empty_held_ready),
    .out_data(empty_held_cell)
  );

  assign release_ready = free_in_ready;
  assign empty_held_ready = free_in_ready & !release_valid;
  assign free_in_valid = release_valid | empty_held_valid;
  assign free_in_word = release_valid ? release_word : {4'd1, empty_held_cell};

  // Only the handshake of the free queue is used here.
  /* verilator lint_off PINCONNECTEMPTY */
  mfa_fifo #(.WIDTH(24), .DEPTH(FREE_DEPTH)) u_free_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(free_in_valid),
    .in_ready(free_in_ready),
    .in_data(free_in_word),
    .out_valid(free_out_valid),
    .out_ready(free_out_ready),
    .out_data(free_out_word),
    .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mfa_skid #(.WIDTH(24)) u_free_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(free_out_valid),
    .in_ready(free_out_ready),
    .in_data(free_out_word),
    .out_valid(free_valid),
    .out_ready(free_ready),
    .out_data(free_data)
  );

  assign busy = empty_held_valid | free_out_valid | free_valid;

endmodule
