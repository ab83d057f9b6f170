// Flop FIFO. Each entry sits behind its own clock gate, opened only for the
// cycle that writes it, so the storage needs no hold mux. The read side is a
// mux on the read pointer; in_ready and out_valid are flops updated from the
// next count.
module mfa_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

  logic                   push;
  logic                   pop;
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [WIDTH-1:0]       entry [DEPTH];

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      in_ready <= (count_next != FULL);
      out_valid <= (count_next != '0);
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    // The gate also opens during reset, so the entry clears synchronously.
    assign write = (push && write_ptr == PTR_WIDTH'(i)) || !rst_n;

    mfa_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= in_data;
      end
    end

    assign entry[i] = data;
  end

  assign out_data = entry[read_ptr];

endmodule
