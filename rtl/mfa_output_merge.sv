// Copy, frame and free merges of the top, with the free-word fence
module mfa_output_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Slice ports, slice s in bits [s*W +: W]
  input  logic [7:0]    copy0_valid,
  output logic [7:0]    copy0_ready,
  input  logic [383:0]  copy0_data,
  input  logic [7:0]    copy1_valid,
  output logic [7:0]    copy1_ready,
  input  logic [383:0]  copy1_data,
  input  logic [7:0]    frm_valid,
  output logic [7:0]    frm_ready,
  input  logic [1023:0] frm_data,
  input  logic [7:0]    free_valid,
  output logic [7:0]    free_ready,
  input  logic [191:0]  free_data,

  // Unicast lanes
  output logic          ucast0_valid,
  output logic [47:0]   ucast0_data,
  input  logic          ucast0_credit,
  output logic          ucast1_valid,
  output logic [47:0]   ucast1_data,
  input  logic          ucast1_credit,
  output logic          ucast2_valid,
  output logic [47:0]   ucast2_data,
  input  logic          ucast2_credit,
  output logic          ucast3_valid,
  output logic [47:0]   ucast3_data,
  input  logic          ucast3_credit,

  // Frame port
  output logic          frame_valid,
  input  logic          frame_ready,
  output logic [127:0]  frame_data,

  // Free lanes
  output logic          free0_valid,
  input  logic          free0_ready,
  output logic [23:0]   free0_data,
  output logic          free1_valid,
  input  logic          free1_ready,
  output logic [23:0]   free1_data,

  output logic          idle
);

  logic [7:0]   epoch;
  logic [7:0]   ordinary_taken;
  logic [7:0]   shrink_taken;
  logic [7:0]   frame_taken;
  logic [3:0]   lane_valid;
  logic [191:0] lane_data;
  logic [11:0]  lane_slice;
  logic [3:0]   lane_epoch;
  logic         frame_left;
  logic [2:0]   frame_left_slice;
  logic         frame_left_epoch;
  logic         copy_idle;
  logic         frame_idle;
  logic         free_idle;

  mfa_copy_merge u_copy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .copy0_valid(copy0_valid),
    .copy0_ready(copy0_ready),
    .copy0_data(copy0_data),
    .copy1_valid(copy1_valid),
    .copy1_ready(copy1_ready),
    .copy1_data(copy1_data),
    .ordinary_taken(ordinary_taken),
    .shrink_taken(shrink_taken),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_slice(lane_slice),
    .lane_epoch(lane_epoch),
    .lane_credit({ucast3_credit, ucast2_credit, ucast1_credit, ucast0_credit}),
    .idle(copy_idle)
  );

  assign ucast0_valid = lane_valid[0];
  assign ucast1_valid = lane_valid[1];
  assign ucast2_valid = lane_valid[2];
  assign ucast3_valid = lane_valid[3];
  assign ucast0_data = lane_data[0 +: 48];
  assign ucast1_data = lane_data[48 +: 48];
  assign ucast2_data = lane_data[96 +: 48];
  assign ucast3_data = lane_data[144 +: 48];

  mfa_frame_merge u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frame_taken(frame_taken),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_left(frame_left),
    .frame_left_slice(frame_left_slice),
    .frame_left_epoch(frame_left_epoch),
    .idle(frame_idle)
  );

  mfa_free_merge u_free (
    .clk(clk),
    .rst_n(rst_n),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_data(free_data),
    .ordinary_taken(ordinary_taken),
    .shrink_taken(shrink_taken),
    .frame_taken(frame_taken),
    .lane_valid(lane_valid),
    .lane_slice(lane_slice),
    .lane_epoch(lane_epoch),
    .frame_left(frame_left),
    .frame_left_slice(frame_left_slice),
    .frame_left_epoch(frame_left_epoch),
    .epoch(epoch),
    .free0_valid(free0_valid),
    .free0_ready(free0_ready),
    .free0_data(free0_data),
    .free1_valid(free1_valid),
    .free1_ready(free1_ready),
    .free1_data(free1_data),
    .idle(free_idle)
  );

  assign idle = copy_idle & frame_idle & free_idle;

endmodule
