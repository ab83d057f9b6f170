// Top ends of the control ports of one column's slices, row 0 near, row 1 far
module mfa_column_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   cfg_sweep_interval,
  input  logic [1:0]   cfg_idle_limit,
  input  logic         cfg_drain,
  input  logic [1:0]   dbg_req_valid,
  input  logic [7:0]   dbg_req_queue,
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,

  output logic [7:0]   slice_cfg_sweep_interval,
  output logic [1:0]   slice_cfg_idle_limit,
  output logic         slice_cfg_drain,
  output logic [1:0]   slice_dbg_req_valid,
  output logic [7:0]   slice_dbg_req_queue,
  output logic         slice_bist_active,
  output logic         slice_bist_valid,
  output logic         slice_bist_write,
  output logic [7:0]   slice_bist_addr,
  output logic [1:0]   slice_bist_pattern,
  output logic         slice_bist_clear,

  input  logic [1:0]   slice_dbg_rsp_valid,
  input  logic [63:0]  slice_dbg_rsp_state,
  input  logic [127:0] slice_dbg_rsp_residue,
  input  logic [1:0]   slice_dbg_idle,
  input  logic [1:0]   slice_dbg_init_busy,
  input  logic [7:0]   slice_bist_fail,

  output logic         dbg_rsp_valid,
  output logic [31:0]  dbg_rsp_state,
  output logic [63:0]  dbg_rsp_residue,
  output logic [1:0]   idle,
  output logic [1:0]   init_busy,
  output logic [7:0]   bist_fail
);

  // Toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cfg_sweep_interval <= 8'd16;
      slice_cfg_idle_limit <= 2'd3;
      slice_cfg_drain <= 1'b0;
      slice_dbg_req_valid <= '0;
      slice_dbg_req_queue <= '0;
      slice_bist_active <= 1'b0;
      slice_bist_valid <= 1'b0;
      slice_bist_write <= 1'b0;
      slice_bist_addr <= '0;
      slice_bist_pattern <= '0;
      slice_bist_clear <= 1'b0;
    end else begin
      slice_cfg_sweep_interval <= cfg_sweep_interval;
      slice_cfg_idle_limit <= cfg_idle_limit;
      slice_cfg_drain <= cfg_drain;
      slice_dbg_req_valid <= dbg_req_valid;
      slice_dbg_req_queue <= dbg_req_queue;
      slice_bist_active <= bist_active;
      slice_bist_valid <= bist_valid;
      slice_bist_write <= bist_write;
      slice_bist_addr <= bist_addr;
      slice_bist_pattern <= bist_pattern;
      slice_bist_clear <= bist_clear;
    end
  end

  // From the slices. Only one debug read is outstanding, so the two rows
  // share one response register.
  logic rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_rsp_valid <= 1'b0;
      idle <= '0;
      init_busy <= '0;
      bist_fail <= '0;
    end else begin
      dbg_rsp_valid <= |slice_dbg_rsp_valid;
      idle <= slice_dbg_idle;
      init_busy <= slice_dbg_init_busy;
      bist_fail <= slice_bist_fail;
    end
  end

  mfa_clock_gate u_gate (
    .clk(clk),
    .enable((|slice_dbg_rsp_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      dbg_rsp_state <= '0;
      dbg_rsp_residue <= '0;
    end else if (slice_dbg_rsp_valid[1]) begin
      dbg_rsp_state <= slice_dbg_rsp_state[63:32];
      dbg_rsp_residue <= slice_dbg_rsp_residue[127:64];
    end else begin
      dbg_rsp_state <= slice_dbg_rsp_state[31:0];
      dbg_rsp_residue <= slice_dbg_rsp_residue[63:0];
    end
  end

endmodule
