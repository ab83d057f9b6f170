// Eligibility port register and one replica per column. A vector taken at the
// port is in the port register a cycle later, in the column replicas the cycle
// after, and in the slices' pin registers on the third cycle.
module mfa_elig_broadcast (
  input  logic         clk,
  input  logic         sync_rst_n,
  input  logic         rst_n,
  input  logic [3:0]   column_rst_n,
  input  logic         scan_en,

  input  logic         elig_valid,
  output logic         elig_ready,
  input  logic [63:0]  elig_vector,

  output logic         seen,
  output logic [3:0]   column_valid,
  output logic [255:0] column_vector
);

  logic        ready_q;
  logic        take;
  logic        taken;
  logic [63:0] vector;
  logic        vector_clk;

  // As for the descriptor lanes, the synchronizer output closes the port in
  // the cycle rst_n is asserted.
  assign elig_ready = ready_q & sync_rst_n;
  assign take = elig_valid & elig_ready;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      seen <= 1'b0;
      taken <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      seen <= seen | take;
      taken <= take;
    end
  end

  mfa_clock_gate u_port_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (!rst_n) begin
      vector <= '0;
    end else begin
      vector <= elig_vector;
    end
  end

  // Column replicas in the south strip, each for its near and far slice
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (!column_rst_n[column]) begin
        column_valid[column] <= 1'b0;
      end else begin
        column_valid[column] <= seen;
      end
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic        replica_clk;
    logic [63:0] copy;

    mfa_clock_gate u_gate (
      .clk(clk),
      .enable(taken | ~column_rst_n[column]),
      .test_enable(scan_en),
      .gated_clk(replica_clk)
    );

    always_ff @(posedge replica_clk) begin
      if (!column_rst_n[column]) begin
        copy <= '0;
      end else begin
        copy <= vector;
      end
    end

    assign column_vector[column*64 +: 64] = copy;
  end

endmodule
