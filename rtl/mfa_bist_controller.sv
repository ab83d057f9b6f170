// March C- sequencer for all SRAMs. A run issues one operation a cycle:
// the six March elements over 256 addresses, first on a solid background and
// then on a checkerboard, 5,120 operations in all. It then waits until the
// last read has passed the command pipe, the macro, the comparator and the
// return pipe, samples slice_fail into fail and ends. bist_active covers the
// whole run, so every SRAM mux stays on the test side until the results are in.
module mfa_bist_controller #(
  parameter int BIST_PIPE = 3,
  parameter int FAIL_PIPE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [15:0] cycles,
  output logic [31:0] fail,
  input  logic [31:0] slice_fail,
  output logic        bist_active,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_clear
);

  // Cycles from the last operation to its result at slice_fail: the command
  // register and BIST_PIPE - 1 further stages, the macro read, the fail flop
  // and FAIL_PIPE stages back.
  localparam int DRAIN = BIST_PIPE + FAIL_PIPE + 2;
  localparam int DRAIN_WIDTH = $clog2(DRAIN + 1);

  logic                   running;
  logic                   draining;
  logic [2:0]             element;
  logic                   step;
  logic                   background;
  logic [7:0]             address;
  logic [DRAIN_WIDTH-1:0] drain_count;

  // Operation of the current state
  logic single;
  logic downward;
  logic write;
  logic invert;
  logic element_end;

  assign single = (element == 3'd0) || (element == 3'd5);
  assign downward = (element >= 3'd3);
  assign write = (element == 3'd0) || step;
  assign element_end = downward ? (address == 8'd0) : (address == 8'hff);

  always_comb begin
    case (element)
      3'd1, 3'd3: invert = step;
      3'd2, 3'd4: invert = ~step;
      default: invert = 1'b0;
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      background <= 1'b0;
      address <= 8'd0;
      drain_count <= '0;
    end else if (!busy) begin
      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
        step <= 1'b0;
        background <= 1'b0;
        address <= 8'd0;
      end
    end else if (running) begin
      if (!single && !step) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (!element_end) begin
          address <= downward ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;

          // Up elements end at 255 and down ones at 0; only the turn from
          // up to down keeps the address.
          if (element != 3'd2) begin
            address <= downward ? address - 8'd1 : address + 8'd1;
          end
        end else if (!background) begin
          background <= 1'b1;
          element <= 3'd0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= DRAIN_WIDTH'(DRAIN);
        end
      end
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
      if (drain_count == DRAIN_WIDTH'(1)) begin
        draining <= 1'b0;
      end
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_pattern <= 2'd0;
    end else begin
      bist_valid <= running;
      if (running) begin
        bist_write <= write;
        bist_addr <= address;
        bist_pattern <= {background, invert};
      end
    end
  end

  // Run control and results
  logic finish;

  assign finish = draining && (drain_count == DRAIN_WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= 16'd0;
      fail <= 32'd0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          bist_active <= 1'b1;
          bist_clear <= 1'b1;
          cycles <= 16'd0;
          fail <= 32'd0;
        end
      end else begin
        cycles <= cycles + 16'd1;
        if (finish) begin
          busy <= 1'b0;
          done <= 1'b1;
          bist_active <= 1'b0;
          fail <= slice_fail;
        end
      end
    end
  end

endmodule
