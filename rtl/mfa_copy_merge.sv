// The copy merge brings the eight slices' copy ports onto the four credited
// unicast lanes. Ordinary copies pass a skid buffer at the slice port and a
// register per slice in the column node. Shrink copies have buffers of their
// own, a one-entry port register and a register per column. The allocator
// grants lanes one cycle ahead from what the column registers will hold,
// shrink copies first, and the lane registers keep each copy's slice and
// epoch for the free fence.
module mfa_copy_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   epoch,
  input  logic [7:0]   copy0_valid,
  output logic [7:0]   copy0_ready,
  input  logic [383:0] copy0_data,
  input  logic [7:0]   copy1_valid,
  output logic [7:0]   copy1_ready,
  input  logic [383:0] copy1_data,
  output logic [7:0]   ordinary_taken,
  output logic [7:0]   shrink_taken,
  output logic [3:0]   lane_valid,
  output logic [191:0] lane_data,
  output logic [11:0]  lane_slice,
  output logic [3:0]   lane_epoch,
  input  logic [3:0]   lane_credit,
  output logic         idle
);

  localparam int COPY = 48;
  localparam int TAGGED = COPY + 1;

  // Slice ports
  logic [7:0]        ordinary_port_valid;
  logic [7:0]        ordinary_port_ready;
  logic [TAGGED-1:0] ordinary_port_data [8];
  logic [7:0]        shrink_port_valid;
  logic [7:0]        shrink_port_ready;
  logic [TAGGED-1:0] shrink_port_data [8];

  for (genvar s = 0; s < 8; s++) begin : g_port
    mfa_skid #(
      .WIDTH(TAGGED)
    ) u_ordinary_port (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(copy0_valid[s]),
      .in_ready(copy0_ready[s]),
      .in_data({epoch[s], copy0_data[s*COPY +: COPY]}),
      .out_valid(ordinary_port_valid[s]),
      .out_ready(ordinary_port_ready[s]),
      .out_data(ordinary_port_data[s])
    );

    // A one-entry register passes half a copy a cycle, which is enough
    // because the column node takes one a cycle from two slices.
    logic unused_count;

    mfa_fifo #(
      .WIDTH(TAGGED),
      .DEPTH(1)
    ) u_shrink_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(copy1_valid[s]),
      .in_ready(copy1_ready[s]),
      .in_data({epoch[s], copy1_data[s*COPY +: COPY]}),
      .out_valid(shrink_port_valid[s]),
      .out_ready(shrink_port_ready[s]),
      .out_data(shrink_port_data[s]),
      .count(unused_count)
    );
  end

  assign ordinary_taken = copy0_valid & copy0_ready;
  assign shrink_taken = copy1_valid & copy1_ready;

  // Column nodes
  logic [7:0]        column_valid;
  logic [TAGGED-1:0] column_data [8];
  logic [7:0]        column_pull;
  logic [7:0]        column_open;
  logic [3:0]        shrink_valid;
  logic [TAGGED-1:0] shrink_data [4];
  logic [3:0]        shrink_far;
  logic [3:0]        shrink_pull;

  for (genvar s = 0; s < 8; s++) begin : g_ordinary_column
    assign column_open[s] = ~column_valid[s] | column_pull[s];
    assign ordinary_port_ready[s] = column_open[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[s] <= 1'b0;
        column_data[s] <= '0;
      end else if (column_open[s]) begin
        column_valid[s] <= ordinary_port_valid[s];
        if (ordinary_port_valid[s]) begin
          column_data[s] <= ordinary_port_data[s];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_shrink_column
    mfa_pair_merge #(
      .WIDTH(TAGGED)
    ) u_shrink_column (
      .clk(clk),
      .rst_n(rst_n),
      .near_valid(shrink_port_valid[c]),
      .near_ready(shrink_port_ready[c]),
      .near_data(shrink_port_data[c]),
      .far_valid(shrink_port_valid[c+4]),
      .far_ready(shrink_port_ready[c+4]),
      .far_data(shrink_port_data[c+4]),
      .out_valid(shrink_valid[c]),
      .out_ready(shrink_pull[c]),
      .out_data(shrink_data[c]),
      .out_far(shrink_far[c])
    );
  end

  // What the column registers hold next cycle
  logic [7:0] ordinary_next;
  logic [3:0] shrink_next;

  assign ordinary_next = (column_valid & ~column_pull) | (ordinary_port_valid & column_open);

  for (genvar c = 0; c < 4; c++) begin : g_shrink_next
    assign shrink_next[c] = (shrink_valid[c] & ~shrink_pull[c])
                          | ((shrink_port_valid[c] | shrink_port_valid[c+4]) & (~shrink_valid[c] | shrink_pull[c]));
  end

  // Lane grants for the coming cycle
  logic [15:0] shrink_grant;
  logic [31:0] ordinary_grant;
  logic [3:0]  lane_open;
  logic [3:0]  lane_load;

  mfa_copy_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .shrink_valid(shrink_next),
    .ordinary_valid(ordinary_next),
    .lane_open(lane_open),
    .shrink_grant(shrink_grant),
    .ordinary_grant(ordinary_grant)
  );

  // Lane registers
  logic [3:0] shrink_pick [4];
  logic [7:0] ordinary_pick [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [TAGGED-1:0] pick_data;
    logic [2:0]        pick_slice;
    logic [7:0]        credit;
    logic [7:0]        credit_raised;

    assign shrink_pick[l] = shrink_grant[4*l +: 4] & shrink_valid;
    assign ordinary_pick[l] = ordinary_grant[8*l +: 8] & column_valid;
    assign lane_load[l] = (shrink_pick[l] != '0) | (ordinary_pick[l] != '0);

    always_comb begin
      pick_data = '0;
      pick_slice = '0;
      for (int c = 0; c < 4; c++) begin
        pick_data = pick_data | ({TAGGED{shrink_pick[l][c]}} & shrink_data[c]);
        pick_slice = pick_slice | ({3{shrink_pick[l][c]}} & {shrink_far[c], 2'(c)});
      end
      for (int s = 0; s < 8; s++) begin
        pick_data = pick_data | ({TAGGED{ordinary_pick[l][s]}} & column_data[s]);
        pick_slice = pick_slice | ({3{ordinary_pick[l][s]}} & 3'(s));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[l] <= 1'b0;
        lane_data[l*COPY +: COPY] <= '0;
        lane_slice[3*l +: 3] <= '0;
        lane_epoch[l] <= 1'b0;
      end else begin
        lane_valid[l] <= lane_load[l];
        if (lane_load[l]) begin
          lane_data[l*COPY +: COPY] <= pick_data[COPY-1:0];
          lane_slice[3*l +: 3] <= pick_slice;
          lane_epoch[l] <= pick_data[COPY];
        end
      end
    end

    // Credits as a thermometer code, bit k set while more than k remain.
    // A returned credit saturates at eight before the loaded copy spends one.
    assign credit_raised = lane_credit[l] ? {credit[6:0], 1'b1} : credit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= '1;
      end else begin
        credit <= lane_load[l] ? {1'b0, credit_raised[7:1]} : credit_raised;
      end
    end

    // A credit returned in this cycle counts from the next allocation on, to
    // keep the credit input off the allocator path.
    assign lane_open[l] = lane_load[l] ? credit[1] : credit[0];
  end

  always_comb begin
    column_pull = '0;
    shrink_pull = '0;
    for (int l = 0; l < 4; l++) begin
      column_pull = column_pull | ordinary_pick[l];
      shrink_pull = shrink_pull | shrink_pick[l];
    end
  end

  assign idle = (ordinary_port_valid == '0) & (shrink_port_valid == '0) & (column_valid == '0)
              & (shrink_valid == '0) & (lane_valid == '0);

endmodule
