// Lane allocation of the copy merge, one cycle ahead of the lane registers.
// From the copies that the column registers will hold next cycle and the
// lanes that will still have a credit then, we give every shrink copy a lane
// first and the remaining lanes to ordinary copies. Columns take turns for
// both kinds, and the near and far slice of a column take turns for its second
// place. Counts are thermometer codes (bit k-1 set when the value is at least
// k) saturating at 5, which keeps each sum two gates deep.
module mfa_copy_allocator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  shrink_valid,
  input  logic [7:0]  ordinary_valid,
  input  logic [3:0]  lane_open,
  output logic [15:0] shrink_grant,
  output logic [31:0] ordinary_grant
);

  typedef logic [4:0] rank_t;

  function automatic rank_t rank_add(input rank_t a, input rank_t b);
    logic [5:0] a_least;
    logic [5:0] b_least;
    rank_t      sum;
    a_least = {a, 1'b1};
    b_least = {b, 1'b1};
    sum = '0;
    for (int k = 1; k <= 5; k++) begin
      for (int i = 0; i <= k; i++) begin
        sum[k-1] = sum[k-1] | (a_least[i] & b_least[k-i]);
      end
    end
    return sum;
  endfunction

  function automatic rank_t rank_of(input logic bit_set);
    return {4'b0, bit_set};
  endfunction

  // Rank of each column behind the one holding the turn, from the counts of
  // the columns between them.
  function automatic rank_t turn_rank(input rank_t run1, input rank_t run2, input rank_t run3,
                                      input logic [2:0] behind);
    return ({5{behind[0]}} & run1) | ({5{behind[1]}} & run2) | ({5{behind[2]}} & run3);
  endfunction

  logic [3:0] shrink_turn;
  logic [3:0] ordinary_turn;
  logic [3:0] far_turn;

  // Lane ranks among the open lanes
  rank_t lane_rank [4];
  rank_t lanes_open;

  always_comb begin
    lane_rank[0] = '0;
    for (int l = 1; l < 4; l++) begin
      lane_rank[l] = rank_add(lane_rank[l-1], rank_of(lane_open[l-1]));
    end
    lanes_open = rank_add(lane_rank[3], rank_of(lane_open[3]));
  end

  // Shrink ranks
  rank_t shrink_rank [4];
  rank_t shrink_total;

  for (genvar c = 0; c < 4; c++) begin : g_shrink_rank
    rank_t run1;
    rank_t run2;
    rank_t run3;

    assign run1 = rank_of(shrink_valid[(c+3)%4]);
    assign run2 = rank_add(run1, rank_of(shrink_valid[(c+2)%4]));
    assign run3 = rank_add(run2, rank_of(shrink_valid[(c+1)%4]));
    assign shrink_rank[c] = turn_rank(run1, run2, run3,
                                      {shrink_turn[(c+1)%4], shrink_turn[(c+2)%4], shrink_turn[(c+3)%4]});
  end

  assign shrink_total = rank_add(rank_add(rank_of(shrink_valid[0]), rank_of(shrink_valid[1])),
                                 rank_add(rank_of(shrink_valid[2]), rank_of(shrink_valid[3])));

  // Ordinary places, near slice c and far slice c+4 in column c
  rank_t column_count [4];
  rank_t first_place [4];
  rank_t second_place [4];
  logic [3:0] far_first;

  for (genvar c = 0; c < 4; c++) begin : g_column_count
    assign column_count[c] = {3'b0, ordinary_valid[c] & ordinary_valid[c+4], ordinary_valid[c] | ordinary_valid[c+4]};
    assign far_first[c] = far_turn[c] ? ordinary_valid[c+4] : ~ordinary_valid[c];
  end

  for (genvar c = 0; c < 4; c++) begin : g_ordinary_rank
    rank_t run1;
    rank_t run2;
    rank_t run3;
    rank_t column_rank;

    assign run1 = column_count[(c+3)%4];
    assign run2 = rank_add(run1, column_count[(c+2)%4]);
    assign run3 = rank_add(run2, column_count[(c+1)%4]);
    assign column_rank = turn_rank(run1, run2, run3,
                                   {ordinary_turn[(c+1)%4], ordinary_turn[(c+2)%4], ordinary_turn[(c+3)%4]});
    assign first_place[c] = rank_add(shrink_total, column_rank);
    assign second_place[c] = {first_place[c][3:0], 1'b1};
  end

  // Grants
  logic [3:0] shrink_hit [4];
  logic [3:0] near_hit [4];
  logic [3:0] far_hit [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic first_hit;
      logic second_hit;

      assign shrink_hit[l][c] = lane_open[l] & shrink_valid[c] & (shrink_rank[c] == lane_rank[l]);
      assign first_hit = lane_open[l] & column_count[c][0] & (first_place[c] == lane_rank[l]);
      assign second_hit = lane_open[l] & column_count[c][1] & (second_place[c] == lane_rank[l]);
      assign near_hit[l][c] = far_first[c] ? second_hit : first_hit;
      assign far_hit[l][c] = far_first[c] ? first_hit : second_hit;
    end
  end

  // Turns move to the first copy left without a lane
  logic [3:0] shrink_stop;
  logic [3:0] first_stop;
  logic [3:0] second_stop;

  for (genvar c = 0; c < 4; c++) begin : g_stop
    assign shrink_stop[c] = shrink_valid[c] & (shrink_rank[c] == lanes_open);
    assign first_stop[c] = column_count[c][0] & (first_place[c] == lanes_open);
    assign second_stop[c] = column_count[c][1] & (second_place[c] == lanes_open);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shrink_turn <= 4'b0001;
      ordinary_turn <= 4'b0001;
      far_turn <= '0;
      shrink_grant <= '0;
      ordinary_grant <= '0;
    end else begin
      if (shrink_stop != '0) begin
        shrink_turn <= shrink_stop;
      end
      if ((first_stop | second_stop) != '0) begin
        ordinary_turn <= first_stop | second_stop;
      end
      for (int c = 0; c < 4; c++) begin
        if (second_stop[c]) begin
          far_turn[c] <= ~far_first[c];
        end
      end
      for (int l = 0; l < 4; l++) begin
        shrink_grant[4*l +: 4] <= shrink_hit[l];
        ordinary_grant[8*l +: 8] <= {far_hit[l], near_hit[l]};
      end
    end
  end

endmodule
