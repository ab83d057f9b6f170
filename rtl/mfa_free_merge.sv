// The free merge holds each free word until every hand-off taken from its
// slice before it has left the block. Hand-offs are counted per slice in two
// epochs, and a free word carries the epoch that was current at its take. When
// the word reaches the head of its slice's queue with the current epoch, we
// start a new epoch once the other one has drained, and the word is released
// when its own epoch has drained too. Released words pass a column node and go
// in turn onto the two free lanes.
module mfa_free_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   free_valid,
  output logic [7:0]   free_ready,
  input  logic [191:0] free_data,
  input  logic [7:0]   ordinary_taken,
  input  logic [7:0]   shrink_taken,
  input  logic [7:0]   frame_taken,
  input  logic [3:0]   lane_valid,
  input  logic [11:0]  lane_slice,
  input  logic [3:0]   lane_epoch,
  input  logic         frame_left,
  input  logic [2:0]   frame_left_slice,
  input  logic         frame_left_epoch,
  output logic [7:0]   epoch,
  output logic         free0_valid,
  input  logic         free0_ready,
  output logic [23:0]  free0_data,
  output logic         free1_valid,
  input  logic         free1_ready,
  output logic [23:0]  free1_data,
  output logic         idle
);

  localparam int FREE = 24;
  localparam int TAGGED = FREE + 1;

  // At most 12 hand-offs of one slice can be inside the merge at once.
  localparam int COUNT = 5;

  // Slice queues
  logic [7:0]        head_valid;
  logic [7:0]        head_ready;
  logic [TAGGED-1:0] head_data [8];

  for (genvar s = 0; s < 8; s++) begin : g_port
    mfa_skid #(
      .WIDTH(TAGGED)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(free_valid[s]),
      .in_ready(free_ready[s]),
      .in_data({epoch[s], free_data[s*FREE +: FREE]}),
      .out_valid(head_valid[s]),
      .out_ready(head_ready[s]),
      .out_data(head_data[s])
    );
  end

  // Fence
  logic [7:0] clear;
  logic [7:0] count_zero;

  for (genvar s = 0; s < 8; s++) begin : g_fence
    logic [COUNT-1:0] count [2];
    logic [1:0]       arrive;
    logic [2:0]       leave [2];
    logic             head_epoch;
    logic             flip;

    assign arrive = 2'(ordinary_taken[s]) + 2'(shrink_taken[s]) + 2'(frame_taken[s]);

    always_comb begin
      for (int e = 0; e < 2; e++) begin
        leave[e] = '0;
        for (int l = 0; l < 4; l++) begin
          leave[e] = leave[e] + 3'(lane_valid[l] && lane_slice[3*l +: 3] == 3'(s) && lane_epoch[l] == 1'(e));
        end
        leave[e] = leave[e] + 3'(frame_left && frame_left_slice == 3'(s) && frame_left_epoch == 1'(e));
      end
    end

    assign head_epoch = head_data[s][FREE];
    assign flip = head_valid[s] & (head_epoch == epoch[s]) & (count[~epoch[s]] == '0);
    assign clear[s] = head_valid[s] & (head_epoch != epoch[s]) & (count[head_epoch] == '0);
    assign count_zero[s] = (count[0] == '0) & (count[1] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[0] <= '0;
        count[1] <= '0;
        epoch[s] <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (epoch[s] == 1'(e)) begin
            count[e] <= count[e] + COUNT'(arrive) - COUNT'(leave[e]);
          end else begin
            count[e] <= count[e] - COUNT'(leave[e]);
          end
        end
        if (flip) begin
          epoch[s] <= ~epoch[s];
        end
      end
    end
  end

  // Column nodes
  logic [7:0]      release_ready;
  logic [3:0]      column_valid;
  logic [3:0]      column_pull;
  logic [FREE-1:0] column_data [4];
  logic [3:0]      column_far;

  for (genvar c = 0; c < 4; c++) begin : g_column
    mfa_pair_merge #(
      .WIDTH(FREE)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .near_valid(clear[c]),
      .near_ready(release_ready[c]),
      .near_data(head_data[c][FREE-1:0]),
      .far_valid(clear[c+4]),
      .far_ready(release_ready[c+4]),
      .far_data(head_data[c+4][FREE-1:0]),
      .out_valid(column_valid[c]),
      .out_ready(column_pull[c]),
      .out_data(column_data[c]),
      .out_far(column_far[c])
    );
  end

  // A head leaves only when the fence has cleared it.
  assign head_ready = clear & release_ready;

  // The two lanes pick columns in turn, one lane first. A word may not enter
  // a lane while the other lane still holds a word of its slice, to keep the
  // words of one slice in order over both lanes.
  function automatic logic [3:0] first_in_turn(input logic [3:0] candidate, input logic [3:0] turn_at);
    logic [3:0] pick;
    for (int c = 0; c < 4; c++) begin
      logic ahead;
      ahead = (turn_at[(c+3)%4] & candidate[(c+3)%4])
            | (turn_at[(c+2)%4] & (candidate[(c+2)%4] | candidate[(c+3)%4]))
            | (turn_at[(c+1)%4] & (candidate[(c+1)%4] | candidate[(c+2)%4] | candidate[(c+3)%4]));
      pick[c] = candidate[c] & ~ahead;
    end
    return pick;
  endfunction

  localparam int SENT = FREE + 3;

  logic [3:0]      turn;
  logic            lane_turn;
  logic [1:0]      lane_open;
  logic [1:0]      lane_out_valid;
  logic [1:0]      lane_out_ready;
  logic [SENT-1:0] lane_out_data [2];
  logic [1:0]      held [2][8];
  logic [3:0]      allowed [2];
  logic [3:0]      alone [2];
  logic [3:0]      after [2];
  logic [3:0]      lane_pick [2];
  logic [SENT-1:0] lane_in [2];

  for (genvar k = 0; k < 2; k++) begin : g_allowed
    for (genvar c = 0; c < 4; c++) begin : g_column
      assign allowed[k][c] = held[1-k][{column_far[c], 2'(c)}] == '0;
    end
    assign alone[k] = first_in_turn(column_valid & allowed[k] & {4{lane_open[k]}}, turn);
  end

  assign after[0] = first_in_turn(column_valid & allowed[0] & {4{lane_open[0]}} & ~alone[1], turn);
  assign after[1] = first_in_turn(column_valid & allowed[1] & {4{lane_open[1]}} & ~alone[0], turn);
  assign lane_pick[0] = lane_turn ? after[0] : alone[0];
  assign lane_pick[1] = lane_turn ? alone[1] : after[1];
  assign column_pull = lane_pick[0] | lane_pick[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_in[k] = '0;
      for (int c = 0; c < 4; c++) begin
        lane_in[k] = lane_in[k] | ({SENT{lane_pick[k][c]}} & {column_far[c], 2'(c), column_data[c]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'b0001;
      lane_turn <= 1'b0;
    end else if (column_pull != '0) begin
      if (lane_pick[~lane_turn] != '0) begin
        turn <= {lane_pick[~lane_turn][2:0], lane_pick[~lane_turn][3]};
      end else begin
        turn <= {lane_pick[lane_turn][2:0], lane_pick[lane_turn][3]};
      end
      lane_turn <= ~lane_turn;
    end
  end

  // Lane registers and the words of each slice that they hold
  assign lane_out_ready = {free1_ready, free0_ready};

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [2:0] in_slice;
    logic [2:0] out_slice;
    logic       push;
    logic       pop;

    mfa_skid #(
      .WIDTH(SENT)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(lane_pick[k] != '0),
      .in_ready(lane_open[k]),
      .in_data(lane_in[k]),
      .out_valid(lane_out_valid[k]),
      .out_ready(lane_out_ready[k]),
      .out_data(lane_out_data[k])
    );

    assign in_slice = lane_in[k][SENT-1 -: 3];
    assign out_slice = lane_out_data[k][SENT-1 -: 3];
    assign push = (lane_pick[k] != '0) & lane_open[k];
    assign pop = lane_out_valid[k] & lane_out_ready[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < 8; s++) begin
          held[k][s] <= '0;
        end
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (push && in_slice == 3'(s) && !(pop && out_slice == 3'(s))) begin
            held[k][s] <= held[k][s] + 1'b1;
          end else if (pop && out_slice == 3'(s) && !(push && in_slice == 3'(s))) begin
            held[k][s] <= held[k][s] - 1'b1;
          end
        end
      end
    end
  end

  assign free0_valid = lane_out_valid[0];
  assign free0_data = lane_out_data[0][FREE-1:0];
  assign free1_valid = lane_out_valid[1];
  assign free1_data = lane_out_data[1][FREE-1:0];

  assign idle = (head_valid == '0) & (column_valid == '0) & (lane_out_valid == '0) & (count_zero == '1);

endmodule
