// Two-entry skid buffer. The output register takes new data whenever it is
// empty or being read; a word that arrives while the output stalls goes to
// the skid register, and in_ready falls until that word moves on. in_ready,
// out_valid and out_data all come straight from flops.
module mfa_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;

  assign accept = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_data <= '0;
    end else begin
      if (out_free && skid_valid) begin
        out_data <= skid_data;
      end else if (out_free && accept) begin
        out_data <= in_data;
      end

      if (!out_free && accept) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
