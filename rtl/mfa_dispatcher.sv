// Dispatcher of the two descriptor lanes. A taken descriptor passes an input
// register, the queue hash, a register in its slice's column and a staging
// buffer that drains into the slice's arr_ port. Each slice has credits next
// to the input registers, taken when the hash sends a cell its way and given
// back, a cycle late, when the cell leaves staging. desc*_ready is high while
// every slice has credit for the cells taken but not yet hashed plus two more.
module mfa_dispatcher #(
  parameter int STAGING_DEPTH = 8
) (
  input  logic         clk,
  input  logic         sync_rst_n,
  input  logic         rst_n,
  input  logic [3:0]   column_rst_n,
  input  logic         scan_en,

  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [95:0]  desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [95:0]  desc1_data,

  input  logic         hold,
  output logic         empty,

  output logic [7:0]   arr_valid,
  input  logic [7:0]   arr_ready,
  output logic [759:0] arr_data
);

  localparam int CELL_WIDTH = 87;
  localparam int ARRIVAL_WIDTH = 95;
  localparam int CREDIT_WIDTH = $clog2(STAGING_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDIT = CREDIT_WIDTH'(STAGING_DEPTH);

  // Input registers
  logic [1:0]            take;
  logic [1:0]            lane_valid;
  logic [CELL_WIDTH-1:0] lane_cell [2];
  logic [CELL_WIDTH-1:0] port_cell [2];
  logic [10:0]           lane_key [2];
  logic                  unused_length;

  assign take[0] = desc0_valid & desc0_ready;
  assign take[1] = desc1_valid & desc1_ready;
  assign port_cell[0] = desc0_data[86:0];
  assign port_cell[1] = desc1_data[86:0];
  assign unused_length = ^{desc0_data[95:87], desc1_data[95:87]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= take;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                  lane_clk;
    logic [CELL_WIDTH-1:0] cell_q;

    mfa_clock_gate u_gate (
      .clk(clk),
      .enable(take[lane] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        cell_q <= '0;
      end else begin
        cell_q <= port_cell[lane];
      end
    end

    assign lane_cell[lane] = cell_q;

    mfa_queue_hash u_hash (
      .fanout(lane_cell[lane][63:0]),
      .class_id(lane_cell[lane][86:84]),
      .key(lane_key[lane])
    );
  end

  // Column registers, each next to its column's staging buffers
  logic [1:0]               column_write [4][2];
  logic [ARRIVAL_WIDTH-1:0] column_arrival [4][2];

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic                     hit;
      logic                     arrival_clk;
      logic [ARRIVAL_WIDTH-1:0] arrival;

      assign hit = lane_valid[lane] & (lane_key[lane][1:0] == 2'(column));

      always_ff @(posedge clk) begin
        if (!column_rst_n[column]) begin
          column_write[column][lane] <= 2'b00;
        end else begin
          column_write[column][lane] <= {hit & lane_key[lane][2], hit & ~lane_key[lane][2]};
        end
      end

      mfa_clock_gate u_gate (
        .clk(clk),
        .enable(hit | ~column_rst_n[column]),
        .test_enable(scan_en),
        .gated_clk(arrival_clk)
      );

      always_ff @(posedge arrival_clk) begin
        if (!column_rst_n[column]) begin
          arrival <= '0;
        end else begin
          arrival <= {lane_key[lane][10:3], lane_cell[lane]};
        end
      end

      assign column_arrival[column][lane] = arrival;
    end
  end

  // Staging buffers
  logic [7:0] pop;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    mfa_staging_buffer #(
      .WIDTH(ARRIVAL_WIDTH),
      .DEPTH(STAGING_DEPTH)
    ) u_staging (
      .clk(clk),
      .rst_n(column_rst_n[s%4]),
      .scan_en(scan_en),
      .write0_valid(column_write[s%4][0][s/4]),
      .write0_data(column_arrival[s%4][0]),
      .write1_valid(column_write[s%4][1][s/4]),
      .write1_data(column_arrival[s%4][1]),
      .out_valid(arr_valid[s]),
      .out_ready(arr_ready[s]),
      .out_data(arr_data[s*ARRIVAL_WIDTH +: ARRIVAL_WIDTH]),
      .pop(pop[s])
    );
  end

  // Credits
  logic [7:0]              returned;
  logic                    hold_q;
  logic [1:0]              ready_q;
  logic [CREDIT_WIDTH-1:0] credit [8];
  logic [CREDIT_WIDTH-1:0] credit_next [8];
  logic [7:0]              room;
  logic [7:0]              full;
  logic                    ready_next;
  logic                    drained;

  // Pops return from across the strip, so they are registered here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      hold_q <= 1'b1;
    end else begin
      returned <= pop;
      hold_q <= hold;
    end
  end

  // The hash arrives last, so the room for no, one and two hashed cells is
  // worked out from the credits first and the hash only selects among them.
  // Cells taken this cycle have no slice yet and count against every slice.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic                  hit0;
      logic                  hit1;
      logic [CREDIT_WIDTH:0] available;
      logic [CREDIT_WIDTH:0] needed;

      hit0 = lane_valid[0] && lane_key[0][2:0] == 3'(s);
      hit1 = lane_valid[1] && lane_key[1][2:0] == 3'(s);
      available = (CREDIT_WIDTH+1)'(credit[s]) + (CREDIT_WIDTH+1)'(returned[s]);
      needed = ready_q[0] ? (CREDIT_WIDTH+1)'(4) : (CREDIT_WIDTH+1)'(2);

      if (hit0 && hit1) begin
        room[s] = available >= needed + 2;
      end else if (hit0 || hit1) begin
        room[s] = available >= needed + 1;
      end else begin
        room[s] = available >= needed;
      end

      credit_next[s] = CREDIT_WIDTH'(available - (CREDIT_WIDTH+1)'(hit0) - (CREDIT_WIDTH+1)'(hit1));
      full[s] = credit[s] == FULL_CREDIT;
    end
  end

  assign ready_next = ~hold_q & (&room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credit[s] <= FULL_CREDIT;
      end
      ready_q <= 2'b00;
      drained <= 1'b0;
      empty <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit_next[s];
      end
      ready_q <= {2{ready_next}};

      // Empty is reported a cycle late, so a cell just handed to a slice is
      // still counted here until the slice's own idle has fallen.
      drained <= ~(|lane_valid) & (&full);
      empty <= drained & ~(|lane_valid) & (&full);
    end
  end

  // The ready flops keep their synchronous reset, and the synchronizer output
  // closes both lanes in the cycle rst_n is asserted.
  assign desc0_ready = ready_q[0] & sync_rst_n;
  assign desc1_ready = ready_q[1] & sync_rst_n;

endmodule
