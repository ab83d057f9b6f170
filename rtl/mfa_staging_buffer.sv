// Staging queue of one slice. Up to two arrivals are written per cycle, lane 0
// first, and one leaves per cycle from entry 0, which is the output register
// that drives the slice's arr_ port. Entries form a shift queue: a pop moves
// every held entry down by one, and new arrivals fill the first free entries.
// The dispatcher's credits keep it from overflowing, so there is no full flag.
module mfa_staging_buffer #(
  parameter int WIDTH = 95,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write0_valid,
  input  logic [WIDTH-1:0] write0_data,
  input  logic             write1_valid,
  input  logic [WIDTH-1:0] write1_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pop
);

  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] take_shift;
  logic [DEPTH-1:0] take_lane0;
  logic [DEPTH-1:0] take_lane1;
  logic [DEPTH-1:0] held_next;
  logic [WIDTH-1:0] entry [DEPTH];

  // out_ready comes from the slice's pin register across the channel, so the
  // entry selects are worked out for both outcomes from local flops and the
  // pop only chooses between them.
  typedef struct packed {
    logic [DEPTH-1:0] lane0;
    logic [DEPTH-1:0] lane1;
    logic [DEPTH-1:0] occupied;
  } plan_t;

  function automatic plan_t plan(logic [DEPTH-1:0] occupied, logic write0, logic write1);
    plan_t            result;
    logic [DEPTH-1:0] first_free;

    first_free = {occupied[DEPTH-2:0] & ~occupied[DEPTH-1:1], ~occupied[0]};
    result.lane0 = first_free & {DEPTH{write0}};
    result.lane1 = (first_free & {DEPTH{write1 & ~write0}}) | ((first_free << 1) & {DEPTH{write0 & write1}});
    result.occupied = occupied | result.lane0 | result.lane1;
    return result;
  endfunction

  plan_t stay;
  plan_t move;

  assign stay = plan(held, write0_valid, write1_valid);
  assign move = plan(held >> 1, write0_valid, write1_valid);

  assign pop = held[0] & out_ready;
  assign take_shift = pop ? (held >> 1) : '0;
  assign take_lane0 = pop ? move.lane0 : stay.lane0;
  assign take_lane1 = pop ? move.lane1 : stay.lane1;
  assign held_next = pop ? move.occupied : stay.occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] shift_data;
    logic [WIDTH-1:0] value_n;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_data = entry[i+1];
    end else begin : g_last
      assign shift_data = '0;
    end

    // Entry data has no reset, because held[] marks what is valid. This
    // saves a gate on each of the 6,080 staging bits of the top.
    assign load = take_shift[i] | take_lane0[i] | take_lane1[i];

    mfa_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // The entry holds its data inverted. The kit's scan flops have a QN
    // output only, so the complement reads out true with no inverter, which
    // takes some 1,500 cells off the top.
    always_ff @(posedge entry_clk) begin
      value_n <= ~(({WIDTH{take_shift[i]}} & shift_data)
                 | ({WIDTH{take_lane0[i]}} & write0_data)
                 | ({WIDTH{take_lane1[i]}} & write1_data));
    end

    assign entry[i] = ~value_n;
  end

  assign out_valid = held[0];
  assign out_data = entry[0];

endmodule
