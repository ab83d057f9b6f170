// Two-flop synchronizer
module mfa_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset: the first stage may go metastable and the second settles it.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
