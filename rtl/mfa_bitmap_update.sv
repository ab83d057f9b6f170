// Scheduler of the residue and queue-state SRAMs. Both macros share one port
// plan: the frame packer's stage-two write goes first, then its stage-one
// read, and the clear after reset and after BIST writes zero words in the
// cycles left over. The unit also paces the idle sweep and holds debug
// requests, which the packer takes as background visits. While BIST runs, the
// write data pins carry the read data unchanged.
module mfa_bitmap_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  input  logic [7:0]  cfg_sweep_interval,
  input  logic        cfg_drain,

  input  logic        dbg_req_valid,
  input  logic [7:0]  dbg_req_queue,
  output logic        dbg_rsp_valid,
  output logic [31:0] dbg_rsp_state,
  output logic [63:0] dbg_rsp_residue,
  output logic        init_busy,

  output logic        debug_request,
  output logic [7:0]  debug_queue,
  input  logic        debug_taken,
  output logic        sweep_request,
  output logic [7:0]  sweep_queue,
  input  logic        sweep_taken,
  input  logic        debug_valid,
  input  logic [31:0] debug_state,
  input  logic [63:0] debug_residue,

  input  logic        write_cycle,
  input  logic        read_cycle,
  input  logic        read_valid,
  input  logic [7:0]  read_queue,
  input  logic        write_valid,
  input  logic        write_residue,
  input  logic [7:0]  write_queue,
  input  logic [63:0] write_residue_data,
  input  logic [31:0] write_state_data,

  output logic        residue_ce,
  output logic        residue_we,
  output logic [7:0]  residue_addr,
  output logic [63:0] residue_wdata,
  input  logic [63:0] residue_rdata,
  output logic        state_ce,
  output logic        state_we,
  output logic [7:0]  state_addr,
  output logic [31:0] state_wdata,
  input  logic [31:0] state_rdata
);

  logic       active;
  logic       clear_write;
  logic [7:0] clear_addr;

  assign active = rst_n & ~bist_active;

  // Clear after reset and after BIST. It takes the cycles in which the packer
  // plans no access; while it runs, the packer only makes debug reads.
  assign clear_write = active & init_busy & ~write_cycle & ~read_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      init_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Idle sweep pacing
  logic [7:0] sweep_timer;
  logic       sweep_on;
  logic       sweep_due;

  assign sweep_on = cfg_drain | (cfg_sweep_interval != 8'd0);
  assign sweep_due = cfg_drain | (sweep_timer + 8'd1 >= cfg_sweep_interval);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active || init_busy) begin
      sweep_request <= 1'b0;
      sweep_queue <= '0;
      sweep_timer <= '0;
    end else begin
      if (sweep_taken) begin
        sweep_queue <= sweep_queue + 8'd1;
      end

      if (!sweep_on) begin
        sweep_request <= 1'b0;
      end else if (sweep_due) begin
        sweep_request <= 1'b1;
      end else if (sweep_taken) begin
        sweep_request <= 1'b0;
      end

      if (!sweep_on || sweep_timer + 8'd1 >= cfg_sweep_interval) begin
        sweep_timer <= '0;
      end else begin
        sweep_timer <= sweep_timer + 8'd1;
      end
    end
  end

  // Debug requests. A request during BIST is answered at once with zero words
  // because the SRAMs are not reachable then.
  logic debug_pending;
  logic debug_blank;

  assign debug_blank = debug_pending & bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_pending <= 1'b0;
      debug_queue <= '0;
    end else begin
      if (dbg_req_valid) begin
        debug_pending <= 1'b1;
        debug_queue <= dbg_req_queue;
      end else if (debug_blank || debug_taken) begin
        debug_pending <= 1'b0;
      end
    end
  end

  assign dbg_rsp_valid = debug_valid | debug_blank;
  assign dbg_rsp_state = debug_valid ? debug_state : '0;
  assign dbg_rsp_residue = debug_valid ? debug_residue : '0;

  assign debug_request = debug_pending & ~bist_active;

  // Port. The address follows the packer's plan, which comes from registers,
  // so it does not wait for the slot lookup.
  logic [7:0] port_addr;

  always_comb begin
    if (write_cycle) begin
      port_addr = write_queue;
    end else if (read_cycle) begin
      port_addr = read_queue;
    end else begin
      port_addr = clear_addr;
    end
  end

  assign residue_ce = read_valid | (write_valid & write_residue) | clear_write;
  assign residue_we = (write_valid & write_residue) | clear_write;
  assign residue_addr = port_addr;
  assign state_ce = read_valid | write_valid | clear_write;
  assign state_we = write_valid | clear_write;
  assign state_addr = port_addr;

  // Write data. During BIST the read data gate carries the pattern, which
  // goes straight back to the write pins; the select is the registered
  // bist_active, so the update loop holds no further test gate.
  always_comb begin
    if (bist_active) begin
      residue_wdata = residue_rdata;
      state_wdata = state_rdata;
    end else if (init_busy) begin
      residue_wdata = '0;
      state_wdata = '0;
    end else begin
      residue_wdata = write_residue_data;
      state_wdata = write_state_data;
    end
  end

endmodule
