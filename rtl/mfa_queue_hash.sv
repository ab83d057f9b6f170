// Queue key of a cell descriptor from its fanout and class
module mfa_queue_hash (
  input  logic [63:0] fanout,
  input  logic [2:0]  class_id,
  output logic [10:0] key
);

  logic [65:0] padded;
  logic [10:0] folded;

  assign padded = {2'b00, fanout};

  // Fold the six rotated chunks
  always_comb begin
    folded = '0;
    for (int k = 0; k < 6; k++) begin
      logic [10:0] chunk;
      chunk = padded[11*k +: 11];
      folded = folded ^ ((chunk << k) | (chunk >> (11 - k)));
    end
  end

  // Class into both ends
  assign key = folded ^ {class_id, 5'b00000, class_id};

endmodule
