// Scheduler of the residue and queue-state SRAMs. Both macros share one port
// plan: the frame packer's stage-two write goes first, then its stage-one
// read, and the clear after reset and after BIST writes zero words in the
// cycles left over. The unit also paces the idle sweep and holds debug
// requests, which the packer takes as background visits. BIST reaches the
// port only through registers, so the logic in front of the wrapper's test
// muxes holds no test gate of its own.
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

  typedef enum logic [1:0] {
    SOURCE_PACKER = 2'd0,
    SOURCE_ZERO   = 2'd1,
    SOURCE_READ   = 2'd2
  } source_t;

  source_t    write_source;
  logic       clear_write;
  logic [7:0] clear_addr;

  // Clear after reset and after BIST. It takes the cycles in which the packer
  // plans no access; while it runs, the packer only makes debug reads. The
  // clear waits for the zero source, which comes a cycle after BIST ends.
  assign clear_write = (write_source == SOURCE_ZERO) & ~write_cycle & ~read_cycle;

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

  // Debug requests. The SRAMs are out of reach while BIST runs, so a request
  // then is answered with zero words and never reaches the packer. A request
  // already waiting when BIST starts is answered the same way. During the
  // clear the words not yet written still hold the March background, so a
  // request is answered with zero words too, which is what the clear leaves.
  logic debug_blank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_request <= 1'b0;
      debug_blank <= 1'b0;
      debug_queue <= '0;
    end else begin
      debug_blank <= 1'b0;
      if (dbg_req_valid) begin
        debug_request <= ~(bist_active | init_busy);
        debug_blank <= bist_active | init_busy;
        debug_queue <= dbg_req_queue;
      end else if (debug_request && bist_active) begin
        debug_request <= 1'b0;
        debug_blank <= 1'b1;
      end else if (debug_taken) begin
        debug_request <= 1'b0;
      end
    end
  end

  assign dbg_rsp_valid = debug_valid | debug_blank;
  assign dbg_rsp_state = debug_valid ? debug_state : '0;
  assign dbg_rsp_residue = debug_valid ? debug_residue : '0;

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

  // Write data source, chosen a cycle ahead: the packer's data, zero words
  // while the clear runs, or the read data while BIST runs. The wrapper then
  // delivers the BIST pattern as read data, so the pattern reaches the write
  // pins with no test gate after the wrapper's own.
  logic clear_next;

  assign clear_next = init_busy & ~(clear_write & (clear_addr == 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_source <= SOURCE_ZERO;
    end else if (bist_active) begin
      write_source <= SOURCE_READ;
    end else if (clear_next) begin
      write_source <= SOURCE_ZERO;
    end else begin
      write_source <= SOURCE_PACKER;
    end
  end

  always_comb begin
    case (write_source)
      SOURCE_READ: begin
        residue_wdata = residue_rdata;
        state_wdata = state_rdata;
      end
      SOURCE_PACKER: begin
        residue_wdata = write_residue_data;
        state_wdata = write_state_data;
      end
      default: begin
        residue_wdata = '0;
        state_wdata = '0;
      end
    endcase
  end

endmodule
