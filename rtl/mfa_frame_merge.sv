// The frame merge brings the eight slices' frame ports onto the one frame
// port. Each slice port ends in a one-entry register that takes a frame every
// other cycle, which still gives four times the rate of the frame port. A
// column node merges the near and far slice, and the centre takes the columns
// in turn into the output skid buffer that drives frame_valid and frame_data.
// Every stage keeps its order, which keeps each slice's frames in order.
module mfa_frame_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    epoch,
  input  logic [7:0]    frm_valid,
  output logic [7:0]    frm_ready,
  // Bits 127:106 are reserved and always zero, and are not carried.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] frm_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    frame_taken,
  output logic          frame_valid,
  input  logic          frame_ready,
  output logic [127:0]  frame_data,
  output logic          frame_left,
  output logic [2:0]    frame_left_slice,
  output logic          frame_left_epoch,
  output logic          idle
);

  localparam int FRAME = 128;
  localparam int USED = 106;
  localparam int TAGGED = USED + 1;
  localparam int SENT = TAGGED + 3;

  // Slice ports
  logic [7:0]        port_valid;
  logic [7:0]        port_ready;
  logic [TAGGED-1:0] port_data [8];

  for (genvar s = 0; s < 8; s++) begin : g_port
    logic unused_count;

    mfa_fifo #(
      .WIDTH(TAGGED),
      .DEPTH(1)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(frm_valid[s]),
      .in_ready(frm_ready[s]),
      .in_data({epoch[s], frm_data[s*FRAME +: USED]}),
      .out_valid(port_valid[s]),
      .out_ready(port_ready[s]),
      .out_data(port_data[s]),
      .count(unused_count)
    );
  end

  assign frame_taken = frm_valid & frm_ready;

  // Column nodes
  logic [3:0]        column_valid;
  logic [3:0]        column_pull;
  logic [TAGGED-1:0] column_data [4];
  logic [3:0]        column_far;

  for (genvar c = 0; c < 4; c++) begin : g_column
    mfa_pair_merge #(
      .WIDTH(TAGGED)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .near_valid(port_valid[c]),
      .near_ready(port_ready[c]),
      .near_data(port_data[c]),
      .far_valid(port_valid[c+4]),
      .far_ready(port_ready[c+4]),
      .far_data(port_data[c+4]),
      .out_valid(column_valid[c]),
      .out_ready(column_pull[c]),
      .out_data(column_data[c]),
      .out_far(column_far[c])
    );
  end

  // Centre takes the columns in turn
  logic [3:0]      turn;
  logic [3:0]      pick;
  logic            out_open;
  logic            out_valid;
  logic [SENT-1:0] pick_data;
  logic [SENT-1:0] out_data;

  for (genvar c = 0; c < 4; c++) begin : g_pick
    logic ahead;

    // A column is passed over when a valid column lies between the turn and it.
    assign ahead = (turn[(c+3)%4] & column_valid[(c+3)%4])
                 | (turn[(c+2)%4] & (column_valid[(c+2)%4] | column_valid[(c+3)%4]))
                 | (turn[(c+1)%4] & (column_valid[(c+1)%4] | column_valid[(c+2)%4] | column_valid[(c+3)%4]));
    assign pick[c] = column_valid[c] & ~ahead;
  end

  assign column_pull = pick & {4{out_open}};

  always_comb begin
    pick_data = '0;
    for (int c = 0; c < 4; c++) begin
      pick_data = pick_data | ({SENT{pick[c]}} & {column_far[c], 2'(c), column_data[c]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'b0001;
    end else if (column_pull != '0) begin
      turn <= {column_pull[2:0], column_pull[3]};
    end
  end

  mfa_skid #(
    .WIDTH(SENT)
  ) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(column_valid != '0),
    .in_ready(out_open),
    .in_data(pick_data),
    .out_valid(out_valid),
    .out_ready(frame_ready),
    .out_data(out_data)
  );

  assign frame_valid = out_valid;
  assign frame_data = {{(FRAME-USED){1'b0}}, out_data[USED-1:0]};

  // Frame leaving the block, for the free fence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_left <= 1'b0;
      frame_left_slice <= '0;
      frame_left_epoch <= 1'b0;
    end else begin
      frame_left <= out_valid & frame_ready;
      frame_left_slice <= out_data[SENT-1 -: 3];
      frame_left_epoch <= out_data[USED];
    end
  end

  assign idle = (port_valid == '0) & (column_valid == '0) & ~out_valid & ~frame_left;

endmodule
