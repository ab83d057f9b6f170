// Column node: the near and far slice share one register and take turns
module mfa_pair_merge #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             near_valid,
  output logic             near_ready,
  input  logic [WIDTH-1:0] near_data,
  input  logic             far_valid,
  output logic             far_ready,
  input  logic [WIDTH-1:0] far_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_far
);

  logic load;
  logic pick_far;
  logic far_first;

  assign load = ~out_valid | out_ready;
  assign pick_far = far_valid & (far_first | ~near_valid);
  assign near_ready = load & ~pick_far;
  assign far_ready = load & pick_far;

  // Control and turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_far <= 1'b0;
      far_first <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= near_valid | far_valid;
        out_far <= pick_far;
      end
      if (load && near_valid && far_valid) begin
        far_first <= ~pick_far;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (load && (near_valid || far_valid)) begin
      out_data <= pick_far ? far_data : near_data;
    end
  end

endmodule
