// Reset synchronizer, asserted asynchronously and released after two edges
module mfa_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // These two flops keep an asynchronous reset and stay out of the scan
  // chains, because the kit has no scan flop with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Reset under port control in scan
  mfa_scan_bypass u_bypass (
    .scan_mode(scan_mode),
    .functional(stage2),
    .test(rst_async_n),
    .selected(rst_sync_n)
  );

endmodule
