// One slice of the aggregator: 256 queues with their residue and queue-state
// SRAMs, the frame packer and bitmap update unit in front, and the hand-off
// behind them. Every port but slice_id and the scan ports is registered next
// to its pin. The front is held in reset while BIST runs and clears the queue
// state when BIST ends, as it does after rst_n.
module mfa_slice #(
  parameter int OPEN_FRAMES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  input  logic         arr_valid,
  output logic         arr_ready,
  input  logic [94:0]  arr_data,

  input  logic         elig_valid,
  input  logic [63:0]  elig_vector,

  output logic         copy0_valid,
  input  logic         copy0_ready,
  output logic [47:0]  copy0_data,
  output logic         copy1_valid,
  input  logic         copy1_ready,
  output logic [47:0]  copy1_data,
  output logic         frm_valid,
  input  logic         frm_ready,
  output logic [127:0] frm_data,
  output logic         free_valid,
  input  logic         free_ready,
  output logic [23:0]  free_data,

  input  logic [7:0]   cfg_sweep_interval,
  input  logic [1:0]   cfg_idle_limit,
  input  logic         cfg_drain,

  input  logic         dbg_req_valid,
  input  logic [7:0]   dbg_req_queue,
  output logic         dbg_rsp_valid,
  output logic [31:0]  dbg_rsp_state,
  output logic [63:0]  dbg_rsp_residue,
  output logic         dbg_idle,
  output logic         dbg_init_busy,

  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The chain inputs reach the flops only when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  logic        elig_valid_q;
  logic [63:0] elig_vector_q;
  logic [7:0]  sweep_interval_q;
  logic [1:0]  idle_limit_q;
  logic        drain_q;
  logic        dbg_req_valid_q;
  logic [7:0]  dbg_req_queue_q;
  logic        bist_active_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic [7:0]  bist_addr_q;
  logic [1:0]  bist_pattern_q;
  logic        bist_clear_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      elig_valid_q <= 1'b0;
      elig_vector_q <= '0;
      sweep_interval_q <= '0;
      idle_limit_q <= '0;
      drain_q <= 1'b0;
      dbg_req_valid_q <= 1'b0;
      dbg_req_queue_q <= '0;
      bist_active_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_pattern_q <= '0;
      bist_clear_q <= 1'b0;
    end else begin
      elig_valid_q <= elig_valid;
      elig_vector_q <= elig_vector;
      sweep_interval_q <= cfg_sweep_interval;
      idle_limit_q <= cfg_idle_limit;
      drain_q <= cfg_drain;
      dbg_req_valid_q <= dbg_req_valid;
      dbg_req_queue_q <= dbg_req_queue;
      bist_active_q <= bist_active;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_clear_q <= bist_clear;
    end
  end

  // Front reset and the hand-off's init pulse at the end of BIST. The front
  // reset is a register of its own, so that no gate on bist_active sits on a
  // path from the SRAM read data to the packer's flops and clock gates.
  logic front_reset_n;
  logic bist_ended;
  logic init;
  logic init_busy;
  logic arrival_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_reset_n <= 1'b0;
      bist_ended <= 1'b0;
    end else begin
      front_reset_n <= ~bist_active_q;
      bist_ended <= bist_active_q;
    end
  end

  assign init = bist_ended & ~bist_active_q;

  // Arrivals. The skid buffer stays in reset until the clear is done, which
  // keeps arr_ready low without a gate after its flop.
  logic        arrival_valid;
  logic        arrival_ready;
  logic [94:0] arrival_data;

  assign arrival_reset_n = front_reset_n & ~init_busy;

  mfa_skid #(
    .WIDTH(95)
  ) u_arrival (
    .clk(clk),
    .rst_n(arrival_reset_n),
    .in_valid(arr_valid),
    .in_ready(arr_ready),
    .in_data(arr_data),
    .out_valid(arrival_valid),
    .out_ready(arrival_ready),
    .out_data(arrival_data)
  );

  // ---------------------------------------------------------------------
  // Front
  // ---------------------------------------------------------------------

  logic        debug_request;
  logic [7:0]  debug_queue;
  logic        debug_taken;
  logic        sweep_request;
  logic [7:0]  sweep_queue;
  logic        sweep_taken;
  logic        write_cycle;
  logic        read_cycle;
  logic        read_valid;
  logic [7:0]  read_queue;
  logic        write_valid;
  logic        write_residue;
  logic [7:0]  write_queue;
  logic [63:0] write_residue_data;
  logic [31:0] write_state_data;
  logic        debug_valid;
  logic [31:0] debug_state;
  logic [63:0] debug_residue;
  logic        packer_idle;

  logic        close_valid;
  logic        close_ready;
  logic [63:0] close_fanout;
  logic [19:0] close_first;
  logic [3:0]  close_count;
  logic [2:0]  close_class;
  logic [7:0]  close_queue;
  logic [3:0]  close_sequence;
  logic        empty_valid;
  logic        empty_ready;
  logic [19:0] empty_cell;

  logic        residue_ce;
  logic        residue_we;
  logic [7:0]  residue_addr;
  logic [63:0] residue_wdata;
  logic [63:0] residue_rdata;
  logic        state_ce;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  mfa_frame_packer #(
    .OPEN_FRAMES(OPEN_FRAMES)
  ) u_packer (
    .clk(clk),
    .rst_n(front_reset_n),
    .scan_en(scan_en),
    .arr_valid(arrival_valid),
    .arr_ready(arrival_ready),
    .arr_queue(arrival_data[94:87]),
    .arr_fanout(arrival_data[63:0]),
    .arr_cell(arrival_data[83:64]),
    .arr_class(arrival_data[86:84]),
    .debug_request(debug_request),
    .debug_queue(debug_queue),
    .debug_taken(debug_taken),
    .sweep_request(sweep_request),
    .sweep_queue(sweep_queue),
    .sweep_taken(sweep_taken),
    .cfg_idle_limit(idle_limit_q),
    .cfg_drain(drain_q),
    .write_cycle(write_cycle),
    .read_cycle(read_cycle),
    .read_valid(read_valid),
    .read_queue(read_queue),
    .write_valid(write_valid),
    .write_residue(write_residue),
    .write_queue(write_queue),
    .write_residue_data(write_residue_data),
    .write_state_data(write_state_data),
    .residue_rdata(residue_rdata),
    .state_rdata(state_rdata),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_fanout(close_fanout),
    .close_first(close_first),
    .close_count(close_count),
    .close_class(close_class),
    .close_queue(close_queue),
    .close_sequence(close_sequence),
    .empty_valid(empty_valid),
    .empty_ready(empty_ready),
    .empty_cell(empty_cell),
    .debug_valid(debug_valid),
    .debug_state(debug_state),
    .debug_residue(debug_residue),
    .idle(packer_idle)
  );

  logic        rsp_valid;
  logic [31:0] rsp_state;
  logic [63:0] rsp_residue;

  mfa_bitmap_update u_bitmap (
    .clk(clk),
    .rst_n(reset_n),
    .bist_active(bist_active_q),
    .cfg_sweep_interval(sweep_interval_q),
    .cfg_drain(drain_q),
    .dbg_req_valid(dbg_req_valid_q),
    .dbg_req_queue(dbg_req_queue_q),
    .dbg_rsp_valid(rsp_valid),
    .dbg_rsp_state(rsp_state),
    .dbg_rsp_residue(rsp_residue),
    .init_busy(init_busy),
    .debug_request(debug_request),
    .debug_queue(debug_queue),
    .debug_taken(debug_taken),
    .sweep_request(sweep_request),
    .sweep_queue(sweep_queue),
    .sweep_taken(sweep_taken),
    .debug_valid(debug_valid),
    .debug_state(debug_state),
    .debug_residue(debug_residue),
    .write_cycle(write_cycle),
    .read_cycle(read_cycle),
    .read_valid(read_valid),
    .read_queue(read_queue),
    .write_valid(write_valid),
    .write_residue(write_residue),
    .write_queue(write_queue),
    .write_residue_data(write_residue_data),
    .write_state_data(write_state_data),
    .residue_ce(residue_ce),
    .residue_we(residue_we),
    .residue_addr(residue_addr),
    .residue_wdata(residue_wdata),
    .residue_rdata(residue_rdata),
    .state_ce(state_ce),
    .state_we(state_we),
    .state_addr(state_addr),
    .state_wdata(state_wdata),
    .state_rdata(state_rdata)
  );

  // ---------------------------------------------------------------------
  // Residue and queue-state SRAMs
  // ---------------------------------------------------------------------

  logic residue_fail;
  logic state_fail;

  mfa_sram #(
    .WIDTH(64)
  ) u_residue (
    .clk(clk),
    .func_ce(residue_ce),
    .func_we(residue_we),
    .func_addr(residue_addr),
    .func_wdata(residue_wdata),
    .func_rdata(residue_rdata),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_pattern(bist_pattern_q),
    .bist_clear(bist_clear_q),
    .bist_fail(residue_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en)
  );

  mfa_sram #(
    .WIDTH(32)
  ) u_state (
    .clk(clk),
    .func_ce(state_ce),
    .func_we(state_we),
    .func_addr(state_addr),
    .func_wdata(state_wdata),
    .func_rdata(state_rdata),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_pattern(bist_pattern_q),
    .bist_clear(bist_clear_q),
    .bist_fail(state_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en)
  );

  // ---------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------

  logic [1:0] bank_fail;
  logic       handoff_idle;

  mfa_handoff u_handoff (
    .clk(clk),
    .rst_n(reset_n),
    .slice_id(slice_id),
    .elig_valid(elig_valid_q),
    .elig_vector(elig_vector_q),
    .init(init),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_fanout(close_fanout),
    .close_first(close_first),
    .close_count(close_count),
    .close_class(close_class),
    .close_queue(close_queue),
    .close_sequence(close_sequence),
    .empty_valid(empty_valid),
    .empty_ready(empty_ready),
    .empty_cell(empty_cell),
    .copy0_valid(copy0_valid),
    .copy0_ready(copy0_ready),
    .copy0_data(copy0_data),
    .copy1_valid(copy1_valid),
    .copy1_ready(copy1_ready),
    .copy1_data(copy1_data),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_data(free_data),
    .idle(handoff_idle),
    .bist_active(bist_active_q),
    .bist_valid(bist_valid_q),
    .bist_write(bist_write_q),
    .bist_addr(bist_addr_q),
    .bist_pattern(bist_pattern_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bank_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en)
  );

  // ---------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dbg_rsp_valid <= 1'b0;
      dbg_rsp_state <= '0;
      dbg_rsp_residue <= '0;
      dbg_idle <= 1'b0;
      dbg_init_busy <= 1'b1;
      bist_fail <= '0;
    end else begin
      dbg_rsp_valid <= rsp_valid;
      if (rsp_valid) begin
        dbg_rsp_state <= rsp_state;
        dbg_rsp_residue <= rsp_residue;
      end
      dbg_idle <= packer_idle & handoff_idle & ~init_busy & ~arrival_valid;
      dbg_init_busy <= init_busy;
      bist_fail <= {bank_fail, state_fail, residue_fail};
    end
  end

endmodule
